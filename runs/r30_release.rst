Late coder, scan_en tree and reset branches: runs r30 and r31
=============================================================

Run r28's layout of the changed rate controller failed sign-off on
scan_en's shift-mode setup (a buffer chain) and on the rtl item, and the
reset-path check failed on reset-assertion paths. Since then the rate
controller changed again (review case R27): a stripe that owes the
previous frame's last-line count tells the old frame's late words from
the new frame's by line order, where R24's fix let the first word after
a frame start end the owing whatever its tag. The flow changed with it:
the placement builds scan_en as a buffer tree, the ECO's hold repair
holds the reset trees and mends removal on the clear pins with the
smallest delay step that meets it, and the flow's stamps read design.json
without its bench. Run r30 is ``make signoff`` from a clean checkout of
the RTL and flow, and run r31 continues it in the same build folder with
an ECO change.

Trials before run r30
---------------------

Both on run r28's build folder, outside the repository's record of runs.

- The scan_en tree, built on run r28's global placement in a scratch
  OpenROAD session: 6,848 loads behind 399 repeaters became a tree of
  three levels with 8 branches at the port buffer, and the last SCE pin
  moved from 21.9 ns to 3.7 ns after the port at ss (placement
  parasitics, no derate).
- The ECO with the reset trees held, on run r28's routed database:
  the first session's hold repair held 81 reset tree nets, and one clear
  pin (u_core/shadow_omega[1] RESET_B) took a buf_2 for removal; round 3
  found nothing to repair, and the clear-arc figure was -0.212 ns (run
  r28: -2.717 ns). The reset-path check passed on that database at ss
  aged (u_rst_core to the outputs +0.150 ns, u_rst_lite to the clk
  registers +1.245 ns, with the trial's own extraction).

The rtl item's failure was traced on run r28's databases with
``signoff run signoff/pqr.toml --only rtl -D stage=...``: it passes on
base/1_synth, base/3_place and base/4_cts and fails from base/5_1_grt
on, with the same 16 RTL registers without a partner. Between 4_cts and
5_1_grt the registers u_regfile/cfg_limit[4:0] keep their names and
every connection, and a copy of 5_1_grt without its 1,935 antenna diodes
fails the same way. On run r28, equiv proves the final netlist equal to
the synthesized one, which rtl passes, so the item gives opposite
verdicts on netlists proved equal. It is listed as a fault of the
command (signoff/pending, pqr:rtl:registers and pqr:rtl:macros), with its
cause not found. On run r30 below the item fails on the synthesized
netlist as well, and a trial that renamed the rate controller's
cfg_limit port (whose name the shadow register carries in the RTL)
changed nothing, so that was not the cause.

Run r30
-------

Run r30 is ``make layout`` from a fresh clone of 8463c52 with an empty
build folder, started at 22:58:52 at the pinned thread counts (8 for the
front end, the tree and the global route, 10 for the detailed route, 12
for the ECO), then ``make signoff`` in the same folder after a
fast-forward to ceeb76d at 01:18:58 (``git diff --stat 8463c52 ceeb76d``:
the bench, its cases, design.json's bench runs and documents). Every flow
stage kept its result, since the stages read design.json without its
bench. The placement's hook built scan_en's tree::

    scan_enable_tree: 6890 loads behind 410 repeaters
    scan_enable_tree: 3 levels, 8 branches at the port buffer

On the placed database the last SCE pin is 3.0 ns from the port at ss
(placement parasitics, no derate).

Stage times, from the result files: synthesis 1 min, floorplan 1 min,
placement 23 min, import and tree 12 min, global route with its repairs
38 min, detailed route 25 min, extraction 1 min, ECO first session
17 min, repair rounds 2 and 3 16 min, final report and GDS 4 min, and
the sign-off run beside the views and own checks 34 min. Placement, tree
and global route ran beside the ECO trial above, and the detailed route
beside a CI rehearsal.

The ECO's first session held 83 reset tree nets in its hold repair, and
three clear pins (u_regfile/cfg_ny[13], [12], [10]) took a buf_2 each to
the hold margin (+0.149 to +0.158 ns). Round 2 found 7 slew or
capacitance pins and setup +0.023 ns, changed 979 cells and rerouted
3,114 nets; round 3 found nothing::

    eco: round 3 with the clear arcs on: setup -0.928 ns (not judged)
    eco: round 3 finds 0 slew or capacitance pins, setup 0.017 ns, hold 0.014 ns,
        0 antenna nets, 0 read-data detours, 0 clock cells over 0.23 ns, clock spread 0.444 ns

Whole sign-off run (``signoff run signoff/pqr.toml --record -j 8``,
signoff 1.6d)::

    FAIL  slack        42 of 43 items passed
            fail pending/setup/shift/ss_100C_1v60: nothing fails under the pending row
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1250.61, 1315.70) in pqr
    OPEN  rtl          4 of 6 items passed
            fail registers: 184 of 6789 registers' next states differ from the RTL: cfg_limit, ...
            fail macros: 1 of 413 macro inputs differ from the RTL: u_rate_estimate.u_mem_rate.u_macro/addr0[0]
    SIGNOFF FAIL pqr (not signed off): 25 passed; failed: drc, slack; open: rtl

scan_en's shift setup passes (+14.846 ns at ss aged), so its pending row
failed as stale and is gone. Every other check passes: bench 17 of 17
(the new tests late_coder, late_last_lines and lost_last_words among
them), coverage, mutants (29 of 30 and 20 of 20), gatesim 24 of 24, equiv
6 of 6, LVS 10 of 10, clocks 22 of 22, electrical 19 of 19, IR 0.378% on
VDD (6.80 mV), power 151.28 mW. Func setup at ss +0.017 ns (the bypass
reset input under its 5 ns set_max_delay), hold +0.086 ns.

The DRC marker is a tie cell, u_predictor/g_product[2].u_rows/_2340__692
(conb_1), against a21boi_2 u_predictor/g_product[2].u_tree/_6873_ on its
right. The repair rounds legalize without the tie cells' padding, because
the first session's antenna diodes stand beside some tie cells, and a
cell that round 2 changed landed against one.

Own checks: 10 of 12 pass. The aged reports pass (func at ss +0.334 /
+0.017 ns fresh / aged, shift +15.780 / +14.846 ns, hold at ff +0.086 /
+0.017 ns), and so do the clock report (clk skew 0.408 ns at ss, mean
4.398 ns; 0.149 ns at ff), the hold matrix and the reset and scan
simulations. The clock trunk report fails on the final database (3,098
deviations on 722 trunk nets; 0 on the routed database), as before.
The reset-path check fails::

    u_rst_core     outputs                     16  setup           -0.858  hold     3.441
    FAIL (func): u_rst_core to outputs: setup slack -0.858 ns at s_prevline_tready

No delay cell stands on that path now. The reset tree from u_rst_core to
the clear pin of u_core/s_prevline_tready is a chain of 10 buffers and
4.4 ns at ss aged, several of them from the ECO's slew repairs, and the
register still has 1.395 ns of removal to spare at ff. Every register
behind an output port stands at the end of such a chain.

Run r31
-------

Run r31 continues run r30's build folder at 00e7245: each register that
reaches an output port takes its clear pin off the reset tree onto a
branch of its own (one buf_8 for up to 8 pins, driven from the
synchronizer's output), and the repair rounds pad the cells they change
by a site each side instead of padding the tie cells. On run r30's routed
database with placement estimates at ss fresh this takes
s_prevline_tready's reset path from +0.15 to +1.73 ns (15 clear pins of
u_rst_core, 7 of u_rst_lite, 1 of u_rst_bypass). ``make signoff`` started
at 02:21:40 and reran the ECO, the final report, the views, the sign-off
run and the own checks; every stage before the ECO kept its result.

The ECO's first session made four branches::

    eco: u_rst_core_branch_0 takes 7 clear pins off the u_rst_core tree
    eco: u_rst_core_branch_1 takes 8 clear pins off the u_rst_core tree
    eco: u_rst_lite_branch_2 takes 7 clear pins off the u_rst_lite tree
    eco: u_rst_bypass_branch_3 takes 1 clear pins off the u_rst_bypass tree

Its hold repair held 90 reset tree nets, and five clear pins took a
buf_2 (bypass_out_valid, s_lite_rresp[1] and cfg_ny[13], [12], [10]).
Rounds 2 and 3 repaired 8 and 3 slew or capacitance pins, and round 4
found nothing (setup +0.024 ns, hold +0.009 ns, clear arcs on
-1.183 ns). ECO 50 min (first session 20, rounds 28, from 02:24), final
report and GDS 4 min, sign-off run beside the views and own checks
27 min (03:16 to 03:43).

Whole sign-off run at 00e7245, whose signoff/pending still had the
shift-mode row that run r30 showed stale::

    FAIL  slack        48 of 49 items passed
            fail pending/setup/shift/ss_100C_1v60: nothing fails under the pending row
    PASS  drc          3 of 3 items passed
    OPEN  rtl          4 of 6 items passed
    SIGNOFF FAIL pqr (not signed off): 26 passed; failed: slack; open: rtl

The npc.2 marker is gone: the rounds padded the cells they changed.

Every other check passes, as in run r30: bench 17 of 17, coverage,
mutants, gatesim 24 of 24, equiv 6 of 6, LVS 10 of 10, IR, power,
clocks, electrical. Func setup at ss aged +0.024 ns, hold at ff +0.087 /
+0.016 ns (fresh / aged), clk skew 0.416 ns at ss. Own checks: 10 of
12 pass; the clock trunk report fails as before (3,074 deviations on 723
trunk nets, 0 on the routed database). The reset-path check
passes at ss aged (u_rst_core to the outputs +0.351 ns, u_rst_core to
lite_clk registers +0.305 ns, u_rst_lite to clk registers +0.677 ns).

The scan shift simulation fails on the final netlist, on chains 0 to 7
and 9 (chain 8, on lite_clk, passes)::

    SCAN SIM: chain 1, 799 flops, 256 bits compared, 256 wrong, first after shift 799
    SCAN SIM: chain 9, 260 flops, 256 bits compared, 67 wrong, first after shift 281

The branches of u_rst_core and u_rst_bypass start at the second stage's
own output (net21042 and u_rst_bypass/second_stage), not at the output of
the test-mode mux after it, since the ECO took the first net that left
the synchronizer and the second stage's output also feeds a buffer
outside it. In functional mode the two are the same signal, which is why
equiv, gatesim and the reset simulation pass; while shifting, the output
registers' clear pins follow the second stage's scan flop. u_rst_lite's
branch starts at its mux (lite_domain_rst_n), and chain 8 passes. At
3780be5 the ECO finds the root upstream from a clear pin, through the
tree's buffers, to the net that a cell of the synchronizer drives; on run
r30's routed database that gives core_rst_n, lite_domain_rst_n and
bypass_domain_rst_n. The mux adds about 0.3 ns at ss, against +0.351 ns
on the reset-path check's worst output path in this run. That commit has
not been taken through a layout run, so run r31's database is not a
usable layout and run r30's remains the present RTL's best.

Figures
-------

=================================  ==============  ==============  ==============
Figure                             Run r31         Run r30         Run r28
=================================  ==============  ==============  ==============
verdict                            FAIL (stale     FAIL            FAIL
                                   row), rtl open
setup at ss, func, aged            +0.024 ns       +0.017 ns       +0.241 ns
setup at ss, shift, aged           +14.854 ns      +14.846 ns      -3.315 ns
hold (sign-off)                    +0.087 ns       +0.086 ns       +0.111 ns
clk skew at ss (clock report)      0.416 ns        0.408 ns        0.430 ns
power at the workload              151.44 mW       151.28 mW       149.87 mW
IR drop on VDD                     0.378%          0.378%          0.38%
DRC markers, LVS                   0, clean        1, clean        0, clean
synthesized cells                  82,624          82,624          82,439
standard-cell area                 0.695 mm2       0.693 mm2       0.677 mm2
trunk deviations, routed / final   0 / 3,074       0 / 3,098       0 / 3,084
reset paths                        PASS            FAIL            FAIL
scan shift simulation              FAIL            PASS            PASS
clear arcs on, ECO's last round    -1.183 ns       -0.928 ns       -2.717 ns
=================================  ==============  ==============  ==============

The layout picture doc/images/pqr_r31_routed.png is run r31's final GDS
(scripts/layout_gds_picture.py); run r30's differs from it by the ECO's
changes alone and was not drawn before run r31 replaced it.
