Runs r24 and r25: make signoff with the held trunk route
=========================================================

Run r24 is ``make signoff`` from a fresh clone of main at 0b2309b with an
empty build folder, started at 05:34:05 at the pinned thread counts (8
for the front end, the tree, the global route and the sign-off run, 10
for the detailed route, 12 for the ECO). At 05:40, during synthesis and
placement, the clone was fast-forwarded to 551d48d, whose only change to
the flow is the route stage's guide check (flow/backend/detail_route.tcl);
the route stage started at 06:38, after it. Run r25 is ``make signoff``
again in the same clone, fast-forwarded to 5d2d3ca at 07:29 after run
r24's ECO stopped; the stages up to the global route were kept by their
stamps (their inputs' content was unchanged) and every stage from the
detailed route on ran again. Neither run is a release run.

Run r24
-------

===========================================  =============  ============
Stage                                        Time           Run r21
===========================================  =============  ============
synthesis and floorplan                      2 min          2 min
placement                                    25 min         17 min
import and clock tree                        8 min          6 min
global route with the repairs and antennas   29 min         20 min
detailed route, two sessions, and fill       24 min         20 min
ECO first session                            17 min         17 min
===========================================  =============  ============

Placement and the global route ran beside run r23's route-stage check
(10 threads), its sign-off items (4) and a probe (4), and took longer
than in run r21. The route stage's trunk-only session routed the 466
trunk nets with no violation, and the signal session's trunk wires came
back shape for shape (``trunk_shapes: 466 trunk nets; ... kept 466``).

The ECO's first session: 4 bypass_clk input buffers, 103 clock-cell
swaps and 290 pad stages (run r21: 93 and 241), 291 trunk nets adopted,
531 cells changed and 759 nets rerouted, antenna rounds of 189 and 6
diodes. Repair round 2 then read hold -0.207 ns and a clock spread of
1.715 ns (late arrivals 2.715 to 4.430 ns) and stopped in its clock
balance (``Error: eco_electrical.tcl, 181 invalid command name "NULL"``).

Cause: 372 of the first session's 760 trunk nets had no wire. The
route stage's hold had removed the trunk nets' guides, and nothing gave
them back, so the routed database's 466 trunk nets had none; the ECO
drops every trunk net's wire and routes it again, and its router skips a
net without guides. The ECO did not check for unrouted nets and went on.
Fixed in 5d2d3ca: ``hold_trunks.py unshadow`` copies each trunk net's
guides back from the trunk-only route's database, and the ECO's route
stops when any net with two pins or more has no wire (run r21's ECO
databases have none; run r24's eco_routed.odb has 372). The error at
line 181 came from the clock balance on a tree with open nets and was
not followed further.

Run r25
-------

``make signoff`` ran for 1 h 13 min 40 s (``/usr/bin/time``) and exited
with status 2: the whole sign-off run gave **SIGNOFF PASS** (28 checks
passed; not applicable: lock, frozen, rebuilt, levels, faults, record),
and of the project's own checks (build/checks/own_checks.txt) 11 of 12
passed, the clock trunk report on the final database failing.

===========================================  =============  ============
Stage                                        Time           Run r21
===========================================  =============  ============
synthesis to global route                    kept           1 h 5 min
detailed route, two sessions, and fill       26 min         20 min
extraction of the routed database            1 min          1 min
ECO first session                            16 min         17 min
repair round 2                               2 min          2 min
final report and GDS                         4 min          4 min
sign-off run beside views and own checks     29 min         25 min
===========================================  =============  ============

The route stage: trunk-only session with no violation, 466 trunk nets;
the signal session's trunk wires came back shape for shape (18,641
shapes) with 11,394 guides; the routed database's trunk report passes.
The ECO's first session: 4 bypass_clk input buffers, 103 swaps and 290
pad stages, 291 trunk nets adopted, 531 cells changed and 759 nets
rerouted, every one of the 466 trunk nets with a wire routed whole again,
antenna rounds of 194 and 9 diodes. Repair round 2: 0 slew or
capacitance pins, setup +0.231 ns, hold +0.012 ns (the flow's aged grade
at both corners), 0 antenna nets, clock spread 0.481 ns (run r21: 0.484
ns), so nothing to repair.

=============================================  ==================  ==================
Figure (sign-off, final database)              run r21             run r25
=============================================  ==================  ==================
verdict                                        SIGNOFF PASS, 28    SIGNOFF PASS, 28
setup, worst                                   +0.091 ns           +0.231 ns
hold, worst                                    +0.082 ns           +0.089 ns
power (tt, workload activity)                  148.95 mW           149.22 mW
cell area                                      673,101 um2         673,348 um2
wire length                                    3,779,290 um        3,776,804 um
DRC, LVS                                       3 of 3, 10 of 10    3 of 3, 10 of 10
trunk report, routed database                  2,516, fails        0, passes
trunk report, final database                   3,459, fails        3,192, fails
=============================================  ==================  ==================

The final database's 3,192 deviations lie on 691 of its 760 trunk nets
(met1 1,428, met2 1,764; median 2.40 um, longest 60.8 um): the ECO's own
route of every trunk net, as in run r21. The hand-off views were written
from run r25's final database in its build folder and pass the abstract
check (10 views within 20 ps, and it fails on its damaged copy); they are
not committed, since release 1.0's views stand. runs/signoff.csv keeps
run r21's figures: run r25's ``--record`` wrote its own copy in the
clone only.

Run r25 is not a release run: it continued run r24's build folder rather
than starting from an empty one, and the clock trunk report fails on its
final database. Release 1.0 (run r21, f923be2) stands.
