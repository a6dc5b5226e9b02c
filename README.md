# PQR block

PQR is the predictor, quantizer and rate controller of a CCSDS 123.0-B-2
near-lossless hyperspectral compressor for a 15-year payload. It takes one
16-bit sample every cycle at 80 MHz in band-interleaved-by-pixel order, six
column stripes interleaved, and sends the mapped indices to the hybrid entropy
coder and the reconstructed samples back to SDRAM. A rate controller steps
each stripe's error limit from line to line against a bit-rate target, using
its own code-length estimate and the coder's measured count. The block is one
flat level, `pqr`, on sky130hd with seven sky130_sram_2kbyte_1rw1r_32x512_8
SRAMs, and it is closed against an aged grade set (8% late derate on cells at
the slow corner on top of 5% OCV).

![Final layout, run r31](doc/images/pqr_r31_routed.png)

Final layout of run r31 (2.92 x 1.96 mm, drawn from its GDS): PREV,
WEIGHT0 and WEIGHT1 west, LEFT, WEIGHT2 and WEIGHT3 east, RATE south, the
logic in the central region and the bypass bus crossing the corridor
between the SRAM columns. Release 1.0's layout (run r21) is
doc/images/pqr_routed.png, and by unit doc/images/pqr_r21_final_units.png.

**The present design is not signed off.** After release 1.0 the rate
controller changed (doc/design_review.rst R24, R25, R27 and R28), and
since then the core's SOF_ERRORS and FRAMES counters add registered
events one clk cycle after them, test_mode is buffered at its pin and at
each reset synchronizer, the synchronizers keep their structure through
the placement's repairs, registers behind output ports take reset
branches of their own at the placement, and no timing repair clones a
gate (runs/r35_release.rst). A clean `make signoff` of 0a30ab5 had
failed setup by 1.61 ns (almost_full to u_core/frames[4]) and slew at
u_rst_core's test-mode gates (0.774 ns against 0.75). Run r40 builds the
present flow from a clean clone; its state is given under Status. Runs
r30 to r34 (runs/r30_release.rst, runs/r32_release.rst) judged earlier
RTL; runs/signoff.csv holds run r30's figures.

**Release 1.0 is built from commit f923be2 and signed off** (run r21,
runs/r21_release.rst: SIGNOFF PASS, 28 checks), with the rate-controller
faults R24, R25 and R27 and an untimed scan_en. Its hand-off views are
what doc/integration.rst describes, apart from the scan_en paragraph.
Figures below name their run.

## Targets and results

Figures come from run r21 (runs/r21_release.rst, release 1.0) unless a
row names another run: the RTL of 88c9734 synthesized, placed, clock-tree
built, routed and taken through the ECO from a clean checkout of f923be2,
judged by the whole sign-off run on the final database and by the
project's own scripts on it. Rows that name run r30 or r31
(runs/r30_release.rst) give the figures of the RTL before review case
R28: run r30 from 8463c52 and ceeb76d, run r31 from 00e7245 on run r30's
routed database. Runs r32 to r34 (runs/r32_release.rst) are described in
Status; the present RTL (7b3e77a) has no signed-off or judged layout.
The README's figures are those of the commits named; the present head
adds the CI placement change, the clock-balance mend and documents.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle, any P | 1000 samples per 1000 cycles | run r21, sign-off (bench) |
| Core clock, setup at ss 1.60 V 100 C, aged | 80 MHz (12.5 ns), 375 ps setup uncertainty | every setup item passes in both modes at every corner, worst +0.091 ns (bypass_rst_n to its synchronizer under the 5 ns set_max_delay); run r17: +0.454 ns. Run r30: every setup item passes, func +0.017 ns at ss aged (the same bypass reset path), shift +14.846 ns (run r28 failed shift on scan_en by 3.315 ns) | run r30 and run r21, sign-off (slack) |
| Hold at ss and ff, fresh and aged, 50 ps uncertainty | >= 0 | every hold item passes, worst +0.082 ns at ff; hold matrix ss +0.431 / +0.253, ff +0.082 / +0.029 ns (fresh / aged), 0 failing. Run r30: every hold item passes, worst +0.086 ns; hold matrix passes | run r30 and run r21, sign-off and scripts/hold_matrix.tcl |
| Clean aged setup and hold reports | every corner, mode and age clean | all twelve reports clean: setup at ss func +0.414 fresh, +0.091 aged; hold at ss +0.431 / +0.253 and ff +0.082 / +0.029 ns. Run r30: all twelve clean, func at ss +0.334 / +0.017 ns, shift +15.780 / +14.846 ns, hold at ff +0.086 / +0.017 ns (fresh / aged) | run r30 and run r21, scripts/aged_reports.tcl |
| AXI4-Lite clock, bypass clock | 40 MHz synchronous to clk; 62.5 MHz asynchronous | lite_clk timed as synchronous, bypass_clk joins neither (crossings check passes) | run r21, sign-off |
| Modes, scan and clock gating | func and shift at 20 MHz; full scan; clock gating | both modes timed; run r30's chains flush (10 chains), run r31's fail on 9 of 10 (see Reset); 10 chains flushed on the final netlist (6,754 flops, 1,049 shifts); 77 clock gates, copied to 1,411 at the leaves. Since run r28 shift mode times scan_en (25 ns of the 50 ns period); run r28 missed it by 3.315 ns, and since run r30 the placement builds scan_en as a tree (3.0 ns to the last SCE pin on the placed database), which passes | run r30 and run r21, sign-off and tests/scan |
| Port budgets | samples 5.0, previous line 6.8, count 5.6, indices 5.0, reconstructed 6.8, AXI4-Lite 12.5, bypass 7.2 ns | constrained as specified in constraints/func.sdc (sdc and constrained checks pass); port skew 0.196 ns | run r21, sign-off |
| Maximum transition | 0.75 ns data, 0.40 ns clock | passes: no pin over slew or capacitance at ss, tt or ff (run r17: 149 pins over at ss); the SRAMs' address and mask pins are held to the SDC's 0.75 ns, worst 0.28 ns | run r21, sign-off (electrical) |
| Clock trunks on met3/met4 at twice minimum width | every clock net above the leaf buffers; a report that fails on any deviation | fails: 3,459 deviations on 711 trunk nets (met1 1,474, met2 1,985; median 2.52 um), all met1 and met2 pieces beside the pins; 2,516 on the routed database; every met1 and met2 guide of a trunk net is pin access; the report fails on its bad case, as it must. Run r25 (detailed route with the trunk wires held): routed database passes (0), final database fails (3,192 on 691 of 760 trunk nets), since the ECO routes every trunk net again. Run r30: 0 on the routed and 3,098 on the final database (722 trunk nets) | run r30 and runs r21 and r25, scripts/clock_trunks.py and scripts/trunk_guides.py |
| Outline | 3:2 at 45% starting utilization, fixed at RTL freeze | 2,916.4 x 1,958.4 um = 5,711,478 um2; die_area goal passes | run r21, sign-off |
| Pin edges | samples, previous line, AXI4-Lite north; coder, count, reconstructed south; bypass in west, out east | the final database's pin table (doc/pin_table_final.txt) equals flow/pin_table.txt | run r21, flow/pin_order.py |
| Layers | signals met1 to met4, power met4 and met5 | signals on met1 to met4, power on met4 and met5; the routing check passes | run r21, sign-off (routing) |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.378% on VDD (6.81 mV) at 148.95 mW (tt, workload activity; SRAMs at 6 mW each). Run r30: 0.378% on VDD (6.80 mV) at 151.28 mW | run r30 and run r21, sign-off (ir, power) |
| Cells | about 36,000 (locked planned size 72,000) | 39,091 by stock mapping (r01); 82,404 cells in the flow's netlist, 96,679 placed instances with taps. Run r30 (rate controller changed twice): 82,624 in the flow's netlist | run r30 and runs r01, r21 |
| Clock skew (clk), plan | 0.5 ns at ss | passes: 0.446 ns at ss (4.255 to 4.701 ns, mean 4.464), 0.169 ns at ff (mean 1.573). Run r30: 0.408 ns at ss (mean 4.398), 0.149 ns at ff | run r30 and run r21, scripts/clock_report.tcl |
| Clock pin slew, sign-off | 150 ps at tt | passes: 139.5 ps | run r21, sign-off (clocks) |
| Reset | no control output unknown after reset; clear paths timed | reset simulation on the RTL and the final netlist passes (17,250 samples each); clear paths pass at ss aged and ff fresh and aged. Run r30: simulations pass; clear paths fail at ss aged on the final database (u_rst_core to the outputs -0.858 ns at s_prevline_tready, behind 4.4 ns of reset tree). Run r31: clear paths pass at ss aged and ff (u_rst_core to the outputs +0.351 ns) with branches of their own to the output registers, but two of those branches skip their synchronizer's test-mode mux, so run r31's scan shift simulation fails; mended at 3780be5, which no run has built | run r31, run r30 and run r21, tests/reset, scripts/check_reset_paths.tcl |
| Routing, antennas, DRC, LVS | clean | routing 6 of 6, antennas, LVS 10 of 10 and DRC 3 of 3 (no marker) pass. Run r30: DRC fails on one npc.2 marker (a tie cell against a cell the ECO changed), the rest pass. Run r31, whose repair rounds pad the changed cells instead of the tie cells: DRC 3 of 3 passes | run r31, run r30 and run r21, sign-off |
| Testbench, mutants, coverage | every run; 85% of 30 and 70% of 20 mutants; 90% lines and branches | 17 of 17 bench items; mutants 28 of 30 and 20 of 20; lines 99.7%, branches 98.7%. Run r30: 17 of 17 bench items with the tests count_frames, missing_clear, late_coder, late_last_lines and lost_last_words; mutants 29 of 30 and 20 of 20; lines 99.7%, branches 98.8% | run r30 and run r21, sign-off (bench, mutants, coverage) |
| Equivalence, RTL match | proved | equiv 6 of 6, rtl 7 of 7 on the final database. Run r30: equiv 6 of 6; rtl open, 4 of 6 (184 registers behind 16 without a partner), listed as a fault of the command (Status) | run r30 and run r21, sign-off |
| Hand-off abstracts | within 20 ps of the block | passes: 10 Liberty views (ss aged and fresh, tt, ff fresh and aged, each with its early view), 1,484 arcs each, worst 7.1 ps; LEF pins and obstructions checked; fails on its damaged copy | run r21, `make views`, scripts/check_abstract.py |

## RTL freeze

The RTL was first frozen at 9442d60. A second reading of the plan (review
cases R13 to R17 in doc/design_review.rst) then changed it: the block is
closed after a core reset until an apply, reset inputs are synchronized for
assertion as well as release, the rate controller's dead band takes the
cost of the step below on its lower side, the FIFO head registers reset
only their flag bits, and the register file's write merge reads only the
staging registers. The RTL is frozen again at 88c9734 (run r08). Its
netlist has 485,187 um2 of standard cells (flow synthesis); at 45% starting
utilization of standard cells and SRAMs, 3:2, that gives a core of
2,872.2 x 1,914.9 um and a die of 2,916.4 x 1,958.4 um (5.71 mm2), the goal
on die_area_um2 in signoff/pqr.toml. From here an RTL change needs a reason
from a report, a review or a failing test.

Since then the rate controller has changed three times: at e283cf8 for review
cases R24 and R25 (bench tests count_frames and missing_clear), and at
8463c52 for R27 (late_coder and late_last_lines), and at 140326d and
7b3e77a for R28 (lagging_frames, lagging_frames_ny5 and lagging_drops),
each shown by tests that fail on the RTL before the change. The outline stays the one fixed at RTL
freeze.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst, R1 to R28), the reference model and its
tests, the RTL at P_MAX = 3 (the smallest setting at which every weight
memory serves, run r01), the self-checking testbench with mutants and
coverage, the constraints and generated grade set, and the whole back
end from a clean checkout to a final database with the whole sign-off
run beside the views and own checks (run r30, 2 h 54 min on this machine,
of which 34 min for the sign-off run, views and own checks). Flow stages rerun only when their inputs'
content changes (flow/stamp.py). CI took 25 to 33 minutes from a clean clone in the latest
rehearsals, beside layout runs.

Release 1.0 (run r21, f923be2) is signed off. The present RTL is not.
Open or listed, with reasons:

- The rtl item of sign-off (pending rows pqr:rtl:registers and
  pqr:rtl:macros, reasons starting with 'tool:'): 16 RTL registers find
  no partner in the netlist (cfg_limit[4:0], s_lite_bresp[0] and 10
  more), and their fan-out is reported as differing (184 registers and
  one SRAM address pin in run r30). On run r28 the item passed on the
  synthesized netlist and failed on the final one, which equiv proves
  equal to it, so the command gives opposite verdicts on netlists proved
  equal; on run r30 it fails on the synthesized netlist too. The cause
  was not found. What stands in is sign-off's equiv (final against
  synthesized netlist) and gatesim (the bench on both). On the present
  design the item passes on the synthesized netlists of runs r37 and r40
  and on run r40's placed database; the rows stay until a final database
  is judged.
- The present design has no judged final database. Run r40
  (runs/r35_release.rst) placed it from a clean clone (placed reset-path
  check +0.213 ns, u_rst_core to the outputs) and built its clock tree:
  setup at ss aged (placement parasitics, propagated clocks) -0.26 ns at
  u_rate_estimate/r3_k on 3 endpoints, every other endpoint +0.33 ns or
  more, the frames and status-counter paths no longer among the worst;
  test_mode's slew at u_rst_core's gates 0.116 ns. Global route: 0
  overflow; detailed route: 0 violations. In the ECO's first session
  (its own view: routed parasitics, clear arcs on) setup read -0.986 ns
  and, after hold repair and a second setup repair, -0.865 ns at
  u_rate_estimate/r3_k[1], the code parameter's count of 14 compares
  behind the RATE read register. The ECO then stopped in its branch
  sizing: 'hold27212 (sky130_fd_sc_hd__dlygate4sd3_1) stands between
  u_rst_lite and u_rst_lite_output_branch_1', a hold delay cell that an
  earlier stage's hold repair put between u_rst_lite's mux and the
  branch that the placement made; the ECO's walk allows only buffers
  there. So no final database, sign-off run, views or own checks exist,
  the slew fix is not shown by sign-off, and setup at r3_k is expected
  to miss. `make signoff` on the present head stops in the ECO the same
  way unless the walk or the placement branches change.
  Run r40 placed the content of 9623879 and builds the rest from that of
  b47f8d7; the head differs from it only in a comment of
  flow/keep_synchronizers.tcl and in documents.
  The figures above that name run r30 are of the RTL before R28 and the
  status-counter change.
- u_rate_estimate/r3_k, the code parameter, has little margin from the
  placement on (run r36: +0.14 ns placed; run r40: -0.26 ns at the clock
  tree, -0.865 ns in the ECO's view). Synthesis counts the 14 compares
  with a chain of adders; a direct encoding of their thermometer code is
  the change left to make (runs/r35_release.rst, Not checked).
- Reset branches (own checks reset_paths and scan_sim, rows of
  signoff/pending): on run r30's routed database, 3780be5 (branches at
  the test-mode mux) passes the scan shift simulation on all ten chains
  but misses the reset paths by 0.017 ns at scan_out[7] (run r32), and
  272ccd0 (the buffers from the mux to each branch sized up) passes both,
  u_rst_core to the outputs +0.164 ns at ss aged (run r33). The
  placement now gives the registers behind output ports branches of their
  own (flow/reset_output_branches.tcl), which the ECO keeps; the
  clock-tree stage rebuilds u_rst_core's tree, so that synchronizer's
  branches come from the ECO as before. Run r40's placed check passes
  (+0.213 ns); its final database has not been judged.
- Clock trunk report (own check, listed in signoff/pending): fails on
  the final database (3,459 deviations in run r21, 3,192 in run r25,
  3,084 in run r28, 3,098 in run r30),
  met1 and met2 pieces of the router's pin access beside the pins (median
  2.52 um in run r21) where the report allows 1.5 um. Seven attempts, each
  in the pending row and review row R23. The seventh (run r23) is kept
  for the detailed route: the router reads a regular 0.60 um wire back
  as 0.30 um wide and lays a routed net again once markers stay on it,
  so the trunk nets are routed alone on met3 and met4 and then held as
  FIXED wires, with a special net of their true boxes, while every other
  net routes. The routed database then meets the report (0 deviations on
  run r21's global route and in run r25, 2,516 in run r21), with DRC
  and LVS clean. The ECO still routes every trunk net whole again: in
  run r21, 395 of the final 711 trunk nets have new or changed pins, and
  routing those
  alone around the routed signal nets did not converge (3,478 to 2,031
  violations in five iterations, stopped). Release 1.1 waits on an ECO
  that keeps the held wires and routes its own trunk nets on met3 and
  met4.
- The release bars (`signoff run signoff/pqr.toml --release`) on run
  r21's final database give SIGNOFF PASS, 29 passed (runs/r21_release.rst,
  Release bars). Sign-off's notes that stand: 41 of 20,826 equivalence
  compare points rest on random simulation, the SRAMs are black boxes to
  LVS and DRC with typical-only timing and power, and DRC did not check
  density.
- The locked planned size (`cells = 72,000`) is twice the requirements'
  figure of about 36,000. It matches the flow's way of counting, which maps
  each full adder into several gates.
- Mutants on the present RTL (make function, 6e097d6): 29 of 30 and 19
  of 20 caught. Survivors: the limit-ready guard of the core (limit_ok),
  which no input reaches, since a line's decision lands 48 slots before
  the next line can start, and the rate controller's hold of its frame
  line count at 65535, which Ny (at most 65535) never reaches. Untested
  count-return cases: a word that fits no line of the next lagged frame
  either, and an owed tag of 0 or 31 with the last line's word lost
  (plan, Count return, states what happens).
- In run r21 setup at ss has +0.091 ns left (run r17: +0.454 ns); the worst path is
  the bypass reset input to its synchronizer under its 5 ns
  set_max_delay.
- The ECO's repair rounds judge slack without the clear arcs and hold
  the SRAMs' address and mask pins to the SDC's 0.75 ns, as sign-off
  does. With the clear arcs on, as the flow's own repairs time them, the
  final database reads -1.183 ns (run r30: -0.928 ns; run r21:
  -1.245 ns), on reset-assertion paths through clear pins into registers
  of the same clock, which neither sign-off nor the reset-path check
  judges. The ECO's hold repair holds the reset trees, so removal on a
  clear pin is mended by a delay step on that pin alone.
- In run r21, make's own-checks target stopped at the first failing
  trunk report, so the final database's trunk report and its bad case
  ran by hand after it (`make -f flow/backend/Makefile trunks
  trunks-bad`). Since 2c525a0 `make own-checks` runs every check on its
  own and lists each as PASS or FAIL in build/checks/own_checks.txt.
- The level is flat, so there is no flat-timing script across levels.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's tests and checks the generated cases and grade set for
drift. Then `signoff` judges the lock, design, bench, coverage and mutants
while the flow takes the design through detailed placement. The placed design
is held to the floorplan and scan targets, its reset clear paths are timed
(scripts/check_reset_paths.tcl), each of these checks is shown failing on its
bad case, and `signoff run --early` runs on the placed database. CI runs at
most 12 threads, and a rehearsal from a clean clone of a2ab0f4, with an
empty HOME and only the system's directories on PATH, took 25 min 16 s
beside run r40's detailed route (earlier rehearsals: 7 to 33 minutes).

CI places the design as the layout does (`make place`, the base variant at
NUM_CORES 8), so the placed checks judge the placement that the back end
starts from.

Other targets: `make place` (the flow to detailed placement in build/flow),
`make function` (the function checks alone), `make layout` (clock tree,
routing and the ECO with its repair rounds in build/backend), `make backend` (the
layout and the hand-off views) and `make signoff`, which rebuilds every
result from a clean checkout and runs the whole sign-off run beside the
views and the project's own checks (reset and scan simulation, hold
matrix, aged reports, clock report, reset paths, trunk guides, the clock
trunk report on the routed and the final database, each with its bad
case). A stage runs again only when the content of its inputs changes.
The detailed route runs in two sessions: the clock trunk nets alone on
met3 and met4, then every other net with the trunk wires held (FIXED,
and shadowed at their true width by a special net), after which the
trunk wires must come back shape for shape (flow/backend/Makefile,
do-route; run r23). Run r21's stages (runs/r21_release.rst) took 1 min for synthesis and
the floorplan each, 17 min for placement, 6 min for the tree, 20 min for
the global route, 20 min for the detailed route, 17 min for the ECO's
first session, 2 min for its repair round, 4 min for the final report
and GDS and 25 min for the whole sign-off run beside the views and own
checks: 1 h 55 min from an empty build folder; run r25's detailed route
with its two sessions took 26 min. A database before the ECO can be
judged with `signoff run signoff/pqr.toml -D stage=base/5_route --only ...`,
and a back end in another work folder with `-D work=FOLDER`. CI from a
clean clone of 00b0860 with an empty HOME took 18 min 31 s beside a
detailed route; CI from a clean clone of b27307f with an empty HOME and
PATH holding only the system's directories (pytest then comes from
Debian's packages) took 15 min 12 s beside run r19's placement, and CI
from a clean clone of 9065002 the same way took 7 min 33 s beside run
r20's placement, and from a clean clone of 5d2d3ca 9 min 36 s beside run
r25's detailed route, and from a clean clone of 67be884 7 min 26 s beside
run r28's placement, and from a clean clone of 77b5711 9 min 47 s beside
run r30's global and detailed route, and from a clean clone of 789ab6d
7 min 39 s alone.

## Tools

- `signoff`, the installed sign-off command (version 1.6d), which judges
  every check and is required; the project never copies or wraps it.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys (read_slang).
- Verilator 5 and Icarus Verilog.
- KLayout with its Python module, for the layout picture.
- Python 3.11 with numpy and pytest (CI installs pytest).
- The sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and the SRAM macros).

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan (specification, floorplan, clocking), interface, design review, integration notes |
| model/ | reference model, scene generator, case generator and the model's tests |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| tests/cases/ | generated cases (model/gen_cases.py) |
| constraints/ | func and shift SDCs, grade-set generator and its output |
| flow/ | ORFS configuration, floorplan generator and hook scripts |
| scripts/ | placed-design checks, reports and the layout picture |
| signoff/ | the locked limits and the sign-off configuration |
| runs/ | run table and records |
