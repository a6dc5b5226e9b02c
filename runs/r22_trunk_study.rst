Clock trunks: why the trunk-first route was slow, and a sixth attempt
=====================================================================

Run r22 is a study and five trials on run r21's global route (its
5_1_grt.odb, a clean-checkout build of f923be2), with no other stage
rerun. The study (``flow/backend/trunk_study.tcl``) asks why the signal
route after a trunk-only route ran about thirty times slower in run r18's
trials, where the time goes, and whether the signal route lays the trunk
wires again. The trials then route the whole block and are
judged on the trunk report, router violations, route time, and setup and
hold on the routed database. Router logs were prefixed with the seconds
since start (``scripts/stamp_lines.py``); trunk wires were compared shape
for shape with ``scripts/trunk_shapes.py``.

Step 1: the slow signal route
-----------------------------

Study 1 repeated run r18's trial in one OpenROAD session at 6 threads:
``flow/backend/route_trunks.tcl`` as it then stood (463 trunk nets, the
clock ports' nets left out), then the signal route with the router's
worker report on (``-verbose 2``, one line with box and time per worker).

The trunk-only route took 305 s with pin access (3 min 30 s) and ended
clean::

    route_trunks: 463 trunk nets route first, 608432 guides of 94403 other nets set aside
    [INFO DRT-0199]   Number of violations = 1012.     (then 61, 42, 0)
    route_trunks: 463 trunk nets routed, guides put back

Its result met the trunk report but for the three unrouted port nets.
The signal route that followed in the same session did not read the
design again: the log has one ``DRT-0149 Reading tech and libs`` and one
``DRT-0150 Reading design``, both before the trunk-only route, and the
router's list of default vias, printed once at that read, has only
``via3`` and ``via4``, the vias of a met3-met4 range. The block's own
routing levels were back at 2 to 5 (met1 to met4), but the router kept the
range it read at its first call, so the signal nets were being routed
on met3 and met4 with via stacks to their pins (read from the via list
and from where the time went; the study was stopped before it wrote a
database whose layers could be counted). After 280 s, 213 workers had
finished with 1,439 s of worker time; the slowest took 115 s, 107 s and
103 s. The slowest box, (772.8, 1255.8) to (821.1, 1304.1) um, holds 179
cells (nand2 and nand3 for the most part) and 536 signal pins and no
trunk pin or trunk shape at all: the time went to dense logic forced onto
met3 and met4, not to the trunk wires. The study was stopped there.

Study 2 read the trunk-only result in a new session (6 threads). The
router listed default vias for all four cut layers, and the signal route
ran at the usual pace:

=====================  ========================  ========================
First two iterations   run r21 (10 threads)       study 2 (6 threads)
=====================  ========================  ========================
iteration 1            4 min 22 s, 45,921         6 min 05 s, 46,793
iteration 2            3 min 48 s, 24,305         6 min 27 s, 24,752
slowest worker         -                          9.0 s
=====================  ========================  ========================

Study 2 ran beside the probes below (15 threads in all). **The slowness
of run r18's trials came from running the trunk-only route and the
signal route in one session**; the via stacks at the pins did not cause
it, and the earlier record's "too little room at the pins" was a guess
that this does not bear out.

Does the signal route lay the trunk wires again? After study 2's two
iterations every one of the 463 trunk nets kept its wire shape for shape
(18,620 shapes). Probes on windows of the block, each in a new session
from the trunk-only result at 3 threads, routed the signal nets whose
guides lie inside the window:

==================================  ============  ==========================  ========================
Probe                               Iterations    Violations                  Trunk nets changed
==================================  ============  ==========================  ========================
no signal net                       1             0                           0 of 463
2,501 nets, 200 x 200 um            1             1,219 (952 met3 spacing)    0
the same, trunk guides removed      1             -                           0
2,343 nets, 300 x 300 um            to the end    1,716 to 0 in 6 (602 s)     239, trunk report 1,184
the same, trunk guides removed      21, stopped   1,700 to 951, then 951      -
==================================  ============  ==========================  ========================

So the first iterations leave the trunk wires alone, and the later
iterations lay a trunk net again, on every layer, once a marker touches
it; in the window run this reached trunk nets well outside the window.
The markers are same-net met3 spacing on the trunk wires themselves
(``srcs: net:clock_tree_clk_1_net`` and so on, one source each). The
trunk-only session ended with none, but any new session finds them:
``drt::check_drc`` on a 100 x 40 um box gave 15 on the trunk-only result
and 0 on run r21's routed database, and 15 again with the range set to
met3-met4. A new trunk-only session on that result found 944 and cleared
them in four iterations (944, 944, 943, 30, 0); a further new session on
what it wrote found 857 again. A merged-polygon width, space and notch
check at 0.30 um, and a 0.24 um2 area check, of every trunk net's met3
(wires and via pads, KLayout Region, a diagnosis only) found nothing. The
marked spots sit at short wrong-way met3 jogs of the 0.60 um wire, such
as ``met3 ( 305900 292740 300 ) ( * 292910 300 )`` beside a pin's via
stack. Routed with met3 and met4 each held to its own direction
(``drt::detailed_route_set_unidirectional_layer``), the trunk-only route
(466 nets, 427 s at 4 threads, 1,975 violations to 0) met the trunk
report, and a new session read it with no marker at all.

Step 2: the sixth attempt, trunk nets first in a session of their own
---------------------------------------------------------------------

Each trial ran the trunk-only route (all 466 trunk nets, the clock
ports' nets among them) in one session and the whole signal route in a
new session, with the flow's detailed-route arguments, 64 iterations at
most.

A. Trunk nets first, both directions open, trunk guides kept in the
signal route (7 threads, beside B): 46,827, 24,690, 19,620, 3,408, 466,
55, 11, 7, 7, 0 violations in 28 min 4 s. The signal route laid 253 of
466 trunk nets again (18,641 shapes to 18,203, 11,419 alike), and the
trunk report gives 1,991 deviations on 228 nets (met1 954, met2 1,037,
median 3.03 um), every one on a net that the signal route changed.

B. As A with the trunk nets' guides removed, so the signal route cannot
touch them (7 threads, beside A): 47,292, 24,353, 19,083, 4,614, 1,334,
998, 964, 952, 943 and 943 for four more iterations; stopped at iteration
12. All 943 markers left were same-net met3 spacing on 234 trunk nets;
not one stood between two nets, so the signal nets routed around the
fixed trunk wires.

C. Trunk nets first with met3 and met4 each in its own direction, trunk
guides removed in the signal route (10 threads): 46,783, 23,968, 19,101,
4,543, 1,493, 1,060, 1,016, then 1,006 for ten iterations, all same-net
spacing on 142 trunk nets (met3 862, met4 144), where the one-direction
route had left two 0.60 um wires of a net overlapping by 0.09 um; at
iteration 18 the router began to lay trunk nets again although they had
no guides (1,195, 184, 107 ... 3, 1) and stopped after 54 iterations in
30 min 34 s with 1 violation. 288 of 466 trunk nets changed, and the
trunk report gives 1,789 deviations on 254 nets (met1 901, met2 888,
median 3.71 um). A trunk net without guides is therefore not safe from
the router once markers stay on it. (A check in a new session at
iteration 1 had shown no marker on the one-direction route; that reading
was wrong, since ``drt::check_drc`` on a 100 x 100 um box of the same
database gives 19, with either layer range. The merged-polygon check
gave findings on 8 nets of that route: a met3 via landing of 0.125 um2
under the 0.24 um2 area, and notches.)

Two clean-ups of the trunk wires in a session with every layer open
(4 threads, trunk nets alone, their met1 and met2 guides removed):
started from the one-direction route, the router cleared its markers
(1,006, 1,006, 1,006, 11, 3 ... 0) by laying 151 nets again, 773
deviations; started from nothing, 1,442 deviations (366, 4, 0): without
met1 and met2 guides the router still lays met1 and met2 beside the
pins.

D. Trunk nets first in a session with every layer open, with met1 and
met2 blocked outside a window round each trunk pin
(``scripts/trunk_windows.py``, ``scripts/trunk_blockages.py``,
``flow/backend/trunk_blockages.tcl``; windows of the pin box grown by
1.4 um, 2,698 windows, 5,389 rectangles a layer): the trunk-only route
took 210 s at 8 threads (648, 13, 6, 0 violations) and gives 381
deviations, met1 and met2 pieces that run between the windows of
neighbouring pins where the windows touch. ``drt::check_drc`` in a new
session finds no marker in three boxes of it (300 x 280 to 400 x 320,
1,300 x 1,600 to 1,400 x 1,700 and 800 x 400 to 1,000 x 700 um), where
the met3-met4 routes had 15 and 19.
With the trunk guides removed, the signal route (7 threads) ran 45,417,
22,801, 18,140, 3,609, 464, 92, 34, 14 ... 2, 11, 0 violations in
28 min 34 s. 432 of 466 trunk nets kept their wires shape for shape; the
router changed the other 34 in its last iterations, and the trunk report
on the routed database gives 423 deviations (381 of the trunk-only route
and those of the changed nets). Ten of the changed nets came out open:
sign-off's parasitics item finds bypass_clk, clock_tree_clk_16_net,
clock_tree_clk_18_net, clock_tree_clk_20_net, clock_tree_clk_105_net
and five more with no or partial parasitics, and bypass_clk, for one,
went from 19 wire shapes to 18, all 18 alike. The router took pieces of
nets that had no guides and did not lay them again, which is what run
r20's ECO did to the trunk wires it kept; it reported no violation, since
it does not judge the connection of a net that it does not route.

D2. As D with windows of the pin box grown by 0.5 um (2,231 merged
windows, 5,260 rectangles a layer): the trunk-only route took 249 s at 8
threads and ended with one violation (a met1 short of
clock_tree_clk_23_net with a blockage edge), 80 deviations, pieces
between the pins of different trunk nets that stand side by side, whose
windows touch. Its signal route with the trunk guides kept (10 threads):
45,055, 23,194, 18,646, 3,271, 328, 49, 18, 18, 0 violations in
18 min 40 s. The router laid 58 trunk nets again (17,173 shapes to
17,405, 15,807 alike), and the trunk report on the routed database gives
638 deviations on 93 nets (met1 294, met2 344, median 2.69 um). Sign-off's
extraction of that database wrote bypass_clk with no connection to its
port (an empty ``*CONN``), so its timing items could not read the SPEF
(STA-1670 at that net) and gave no figure; bypass_clk, whose port pin is
on met3 at the west edge, was one of trial D's ten open nets too.

Setup and hold on the routed database
-------------------------------------

``signoff run signoff/pqr.toml -D work=FOLDER -D stage=base/5_route
--only parasitics,electrical,slack,clocks,antenna -j 4`` on run r21's
routed database and on trial D's (the other stages of run r21 linked in
its folder):

===================================  ==================  ==================
Item                                 run r21 routed      trial D routed
===================================  ==================  ==================
setup, worst                         +0.086 ns           +0.171 ns
hold, worst (removal at ss)          -0.065 ns           -0.050 ns
parasitics                           pass                10 nets open
antenna                              92 nets             66 nets
electrical                           3 pins over         pass
clocks (slew at tt)                  6 pins over         pass
===================================  ==================  ==================

Both misses of run r21's routed database are the ones its ECO repairs
(the removal path through the core reset synchronizer, the bypass clock
input's long port net, antennas). Trial D's electrical and clock figures
leave out its ten open nets and are not comparable. Trial D2's run of the
same items stopped at the SPEF (see D2 above).

Trials against run r21's routed database
----------------------------------------

==========================  ===========  ==========  =================  =============  ==================
Route                       Deviations   Router      Detailed route     Trunk nets     Open nets
                            (routed)     violations  (threads)          laid again     (sign-off)
==========================  ===========  ==========  =================  =============  ==================
run r21 (flow)              2,516        0           20 min (10)        -              none
A: met3-met4 first          1,991        0           28 min 4 s (7)     253 of 466     not run
B: as A, guides removed     not written  943         stopped at 12      -              -
C: one direction, no guide  1,789        1           30 min 34 s (10)   288            not run
D: blockages 1.4 um         423          0           28 min 34 s (7)    34             10
D2: blockages 0.5 um        638          0           18 min 40 s (10)   58             SPEF unreadable
==========================  ===========  ==========  =================  =============  ==================

Deviations of the trunk-only routes before the signal route: A and B 0
(a met3-met4 route meets the report), C 0, D 381, D2 80. Times are the
signal route's, beside other runs where a thread count is under 10.

Decision
--------

No trial keeps the attempt: none gives zero deviations, and of those
with far fewer, trial D leaves ten trunk nets open and trial D2 (638)
leaves the bypass clock's port unconnected in extraction. The
flow is unchanged and release 1.0 stands. The causes found:

1. The router keeps one layer range a session, so a trunk-only route
   on met3 and met4 and the signal route must run in separate sessions
   (this was run r18's slowness).
2. Wires that a met3-met4 session lays read in any later session with
   about 1,000 same-net met3 and met4 markers (wrong-way jogs and two
   0.60 um wires of a net overlapping), which the router there clears
   only by laying the nets again on every layer; a merged-polygon check
   sees none of most of them.
3. A routed net without guides is not safe from the router: once
   markers stay, it lays such nets again (trial C) or takes pieces of
   them without laying them again (trial D, ten open nets).
4. Routed with every layer open and met1 and met2 blocked outside
   windows round the trunk pins, the trunk nets read clean in a later
   session; what is left is the pieces where the windows of neighbouring
   pins touch (381 at 1.4 um, 80 at 0.5 um), and the bypass clock's
   port net, routed from its met3 pin at the die edge, did not come out
   connected in either blockage trial.

Scripts not kept
----------------

The repair sessions t2 and t3 (trunk nets alone, met3-met4,
``-no_pin_access``, on the trunk-only result and on t2's result) and the
two clean-ups in a session with every layer open (trunk nets alone, their
met1 and met2 guides removed) were single sessions written for this
study and not committed; their settings are given above. Everything
else ran from committed scripts: ``flow/backend/trunk_study.tcl``
(study and probes), ``flow/backend/trunk_trial.tcl`` with
``flow/backend/route_trunks.tcl`` (PQR_TRUNK_LAYERS,
PQR_TRUNK_UNIDIRECTIONAL), ``flow/backend/fix_trunk_wires.tcl`` and
``flow/backend/trunk_blockages.tcl`` (trials A to D2),
``scripts/trunk_windows.py``, ``scripts/trunk_blockages.py``,
``scripts/trunk_shapes.py`` (it exits 1 when a trunk net of the first
database has no wire in the second: 466 of 466 against run r21's global
route) and ``scripts/stamp_lines.py``. Study 1 ran
``flow/backend/route_trunks.tcl`` as of b9deec8, which left the port nets
out; the trials ran the version committed with this record (0177bf3).
These trial scripts were removed from the repository after run r23
(runs/r23_trunk_hold.rst); they stand in 0177bf3. ``route_trunks.tcl``
and ``scripts/trunk_shapes.py`` became steps of the flow's detailed route
in run r23.

Also in this run
----------------

- Own checks: ``make own-checks`` runs every check on its own and
  reports each (``build/checks/own_checks.txt``). On run r21's
  databases with OWN_CHECKS="trunks-routed trunks trunks-bad
  no-such-check": trunks-routed FAIL, trunks FAIL (3,459), trunks-bad
  PASS, no-such-check FAIL, "3 of 4 failed", exit 2.
- The ECO's repair rounds wrote their database as eco_pass(N+1) while
  the next round read eco_passN, so a third round would have stopped
  with "no eco_pass2.odb"; round N now writes eco_passN. No run has
  reached a third round (runs r20 and r21 ended in round 2), so this is
  not exercised by a run.
