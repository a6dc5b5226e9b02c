Antennas at the global route, long nets split, trunks routed first
==================================================================

Run r18 takes run r17's placed database (the frozen RTL 88c9734, placed by
the committed scripts) through a new back end: long nets are split at
300 um before the tree and on the global routes, slew and capacitance are
repaired to 20% below their limits on the global routes, untimed nets over
their limits take a buffer there, antennas are repaired on the global
routes, the clock trunk nets are routed in detail first, alone, on met3 and
met4, and the ECO balances the tree with swaps before pad stages and runs
repair rounds on fresh extractions until a round finds nothing to repair.
The derivations are in doc/plan.rst (Routing, Clock tree). The tree and
global route ran on 8 threads, the detailed route on 10 and the ECO on 12,
in a work folder of its own (build/r18), with the committed scripts.

Why
---

Run r17's whole sign-off run left one open item, slew at ss on 149 pins,
and its records showed the cause: antennas were repaired only after the
detailed route, by the ECO, which put 11,998 diodes on 951 nets (up to
nine on one gate) after its last slew repair, and every round rerouted its
nets whole. The global route's repair ran with no margin, and its routed
database had 327 pins over the limit at ss.

Measurements on run r17
-----------------------

``scripts/antenna_lengths.py`` sets the routed length of every signal net
against the detailed route's antenna report: no net under 100 um broke
the rule, 7.6% of those from 200 to 300 um did, and 19 to 31% of the
longer ones. The kit's ratios give the same scale (doc/plan.rst,
Routing): one diode covers about 220 um of met3 on the smallest input.

``scripts/slew_gap.tcl`` routed run r17's routed database globally again
and read each pin's slew at ss from the estimates and from the extraction
(``scripts/slew_gap.py``)::

    pins in both tables: 283683
    over 0.75 ns once extracted: 327; over it on the estimate: 263
    pins over half the limit once extracted: 40248; extracted over estimate: median 0.98, 90% 1.09, 95% 1.12, 99% 1.21
      at 10%: 310 of 327 reached
      at 20%: 327 of 327 reached

So the estimate is close, and most of the 327 pins were never repaired:
they sit on 65 untimed nets of the predictor's multiplier trees, which
repair_design passes over. The global route now repairs to 20% and buffers
the untimed nets as the ECO does.

``scripts/trunk_sort.py`` sorted run r17's 2,518 trunk deviations by what
stands over the served pin: a signal wire or via on met1 to met3 for
1,449 (58%), a neighbour's pin access for 10, no free met3 landing within
reach for 33, and nothing now for 1,026. Most pieces serve gate copies'
CLK pins (1,655) and tree buffers (860).

Clock trunk trials
------------------

Both trials ran the detailed route of run r17's global route (its
clock-tree database, 5_1_grt.odb) with ``flow/backend/route_trunks.tcl``
as the route step's first hook, which routes the trunk nets alone and
then puts every other net's guides back.

=============================================  ===========  ========  ==========
Trial                                          Deviations   Median    Violations
=============================================  ===========  ========  ==========
run r17 as routed                              2,518        2.8 um    0
trunk nets first, every layer open             2,496        2.9 um    0
trunk nets first on met3 and met4, alone       0            -         0
the signal route after that                    stopped      -         -
=============================================  ===========  ========  ==========

With every layer open the deviations hardly changed, although the trunk
nets were routed before any signal wire stood near their pins, so the
signal wires that the sort finds over the pins now do not set the pieces;
the router's own access to a pin for a 0.6 um wire does. Held to met3 and met4 the trunk nets alone meet the report
(``every trunk net is on met3 and met4 at 0.60 um under clock_trunk``).
The signal route that followed stopped with DRT-0255 on test_mode: the
clk port's own net, on met3 from its met2 pin among the north pins at a
0.92 um pitch, left test_mode's pin no way out. With the port nets left
to the signal route, the trunk-only route again met the report, on run
r18's global route too (463 trunk nets, no router violation), but the
signal route after it reached only 10% of its first iteration in
16 min 48 s (run r17: 31 s) and had gone no further after 30 min, and
the trial on run r17 was as slow. Both were stopped. The via stacks that
keep the trunk nets off met1 and met2 at the gate copies' and buffers'
pins leave the signal route too little room there, so the back end does
not use the hook (``flow/backend/route_trunks.tcl``, kept for the trial),
and run r18 was routed without it.

Tree and global route
---------------------

The repair before the tree split 2,655 long nets (4,138 buffers; run r17
added 450). The first setup repair after the tree started from -4.08 ns,
on the SRAM address paths, and ended at +0.008 ns, with 336 hold buffers
(run r17: -1.68 to -0.010 ns, 354). The tree stage took 13 min 44 s.

The global route ended its first route with no overflow. Its repair found
391 slew, 2 capacitance and 761 long-wire nets (974 buffers) and 57
untimed nets over their limits (57 buffers); the timing repair went from
-3.16 ns to 0.000 ns. The antenna check found 650 nets (run r17: 1,041
at its global route), and the repair put in 577 jumpers and 1,633 diodes
over four iterations. Its first start stopped with GRT-0232 in the
repair's own incremental route (55 gcells at the SRAM rows' edges one
route over, and two trunk-rule nets), so the repair now allows
congestion, as the other incremental routes do.

The repair after the diodes still split long nets in this run. It put 387
buffers on 268 nets whose wire buffers the timing repair had taken out,
and the stage ended at -2.28 ns on the SRAM address paths. The committed
step now repairs slew and capacitance there without the split and
repairs timing after it. For run r18 the stage's result was taken on with
a timing repair and an incremental route on its own guides
(build/r18/resume_grt.tcl: repair_timing with the flow's margins, the
incremental route, the antenna check), which ended at -0.08 ns setup and
-0.13 ns hold (u_core/shadow_omega[1] RESET_B, a removal check that the
ECO's delay cell takes), with 31 antenna nets and one pin over its slew
limit on the estimates (the bypass_clk port net ahead of the ECO's input
buffers). The global route took about an hour, most of it in the two
slew repairs.

Detailed route
--------------

The detailed route (10 threads, 44 min) ended with no violation. The
antenna check after it found 112 nets (run r17: 951), and the routed
database carries the global route's 1,633 diodes:

================  ======  =========  =========
Routed length     Nets    Violating  Run r17
================  ======  =========  =========
under 100 um      82,692  1          1
100-200 um        6,755   44         96
200-300 um        4,717   49         135
300-400 um        808     15         333
over 400 um       216     3          386
================  ======  =========  =========

The clock trunk report on the routed database: 2,584 deviations on 466
trunk nets (met1 968, met2 1,616, median 2.7 um; run r17 2,518 on 469).

Sign-off on the routed database
-------------------------------

``signoff run signoff/pqr.toml -D work=build/r18 -D stage=base/5_route
--only parasitics,electrical,slack,clocks,antenna -j 4``, before the ECO::

    FAIL  antenna      0 of 1 items passed
            fail nets: 112 nets break an antenna rule
    FAIL  electrical   11 of 19 items passed
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst bypass_clk 331.3 fF (at most 198.7)
            fail slew/func/ss_100C_1v60: 3 pins over; worst clkbuf_0_bypass_clk/A 2.48 ns (at most 0.75), ANTENNA_1/DIODE 2.48 ns (at most 0.75)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        41 of 42 items passed
            fail removal/func/ss_100C_1v60: -0.044715 ns (at least 0), u_rst_core/second_stage$_DFF_P_/Q to u_core/shadow_omega[1]$_DFF_PN0_/RESET_B
    FAIL  clocks       20 of 22 items passed
            fail slew/func/tt_025C_1v80: 155.59 ps (at most 150), u_rate_control/count_drops[15]$_DFFE_PN0P_/CLK; 6 of 6754 pins over
    figures: period_ns=12.5 setup_slack_ns=0.092614 hold_slack_ns=-0.044715

================================  ========================  ========================
Routed database, before the ECO   Run r17                   Run r18
================================  ========================  ========================
slew pins over at ss              347 (3.43 ns)             3, all on the bypass_clk
                                                            port net (2.48 ns)
capacitance pins over             1 (bypass_clk)            1 (bypass_clk)
antenna nets                      951                       112
diodes                            none                      1,633
setup, sign-off                   +0.779 ns                 +0.093 ns
hold, sign-off                    +0.081 ns                 -0.045 ns (removal)
clock pin slew at tt              147.6 ps, none over       155.6 ps, 6 over
trunk deviations                  2,518                     2,584
================================  ========================  ========================

The slew target for the routed database (under 50 pins at ss) is met:
every data net is within its limit, and the three pins left are the
bypass_clk port's own net, which the ECO's input buffers take over. Setup
has less room than run r17's (+0.093 against +0.779 ns), the price of the
split long nets on the SRAM address paths. The removal miss is the
shadow_omega[1] clear that the ECO gives a delay cell. Six register clock
pins now reach 155.6 ps at tt; they were not looked into.

ECO
---

The ECO started at 06:19 on 12 threads. Its first session balanced the
routed tree on extracted arrivals (late arrivals 4.514 to 5.116 ns at
ss) with 95 swaps and 250 pad stages, and its timing repair changed 489
cells (722 nets rerouted). Its antenna rounds put in 262 and then 15
diodes (run r17's first session: 7,337, 2,144 and 952), each round's
detailed route taking about 8 min, and the session ended after 43 min
(run r17: 1 h 17 min). It found bypass_clk driving two pins,
its root buffer and a diode from the global route, and left the port
without its input buffers; the ECO now counts no diode as a load there
(not yet run). The first session wrote eco_pass1.odb at 43 min, but the ECO stage then
stopped with DPL-0033 (the legalizer's padding check failed on
u_predictor/g_product[1].u_rows/_2298__559 and _2330__578), reported
against eco.tcl after its last line, so the repair rounds never started.

Cause of the DPL-0033 stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

eco.tcl was edited (three lines added for the diode change above) while
the session ran. OpenROAD reads the script that it is given command by
command from the file, not whole: a three-line script that sleeps while
a line is put in ahead of its last command then runs a command cut from
the shifted text. After writing eco_pass1.odb the session read on from
its old offset in the longer file, ran the stubborn-hold step and the
legalization again, and the legalizer's check with the tie cells'
padding failed on two tie cells that the first session's antenna rounds
had left with a diode at their side (ANTENNA_1890 and ANTENNA_1735, both
abutting). eco_pass1.odb, written before that, is the first session's
whole result: checked afresh it passes the plain placement check and
fails only the padded one on those two cells. Since then, trials run
from a separate work tree of a commit, never from files being edited.

Repair rounds on eco_pass1.odb
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounds (make do-eco-electrical, 6 threads, commit 55d7496) were
started on eco_pass1.odb. The extraction warned that it could not order
bypass_clk (RCX-0114: the net does not start from a terminal), wrote an
empty connection section for it, and the round stopped reading that SPEF
(STA-1670, syntax error). In run r18's routed database bypass_clk ran
from the west edge to its root buffer at x = 1,453 um, 1.45 mm of wire
that the first session, with the old diode count, left unbuffered; after
the session's routes its wire had a second path starting at x = 34.5 um.
A first session with the diode change buffers the port at the pin, so
that net is short and rerouted whole. The first session was run again
at commit 1ec4a72 on run r18's routed database (run r18e, 6 threads). Its
log, read 24 min in, showed bypass_clk taking four input buffers over
1,548 um, the clock slew guard stepping three cells, the balance making
95 swaps and 252 pad stages, 253 trunk nets adopted as routed, one
stubborn hold cell, and the timing repair changing 504 cells with 745
nets to reroute. The machine was then replaced and run r18e, its log and
run r18's databases were lost before the session ended, so no figure
after that point exists for run r18. The clean-checkout run r19 is the
first to take the first session and the repair rounds to their end.

Clock pin slew at tt
~~~~~~~~~~~~~~~~~~~~

Six register clock pins at 155.6 ps at tt on the routed database are the
six registers of clock_leaf_clk_110, a clkdlybuf4s15_2 that the tree's
balance swapped in on placement estimates (28 fF routed). Extracted, the
ss slew at every register clock pin over 120 ps at tt is at least 1.588
times the tt slew, so the tree's 0.23 ns limit at ss holds a pin within
145 ps at tt; 17 register pins were over 0.23 ns at ss on the routed
wires. The ECO now steps every cell of the swap list that drives register
clock pins and is over 0.23 ns at ss on extracted parasitics to the next
faster cell (commit 1ec4a72, clock slew guard). On run r18's routed
database it stepped four cells (clock_leaf_clk_110, _119 and
clock_leaf_lite_clk_123 twice) and left none over; clock_leaf_clk_110's
output went from 0.249 to 0.153 ns at ss.

Stage times
-----------

Tree 13 min 44 s, global route about an hour (of which the two slew
repairs about 45 min) and 4 min for the taken-on timing repair, detailed
route 44 min (10 threads). Run r17: 8, 18 and 45 min.



