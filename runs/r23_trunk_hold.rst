Clock trunks: wires the detailed router cannot change (attempt seven)
=====================================================================

Run r23 is a probe of how the installed detailed router (OpenROAD 26Q2)
reads and keeps a routed trunk wire, and a trial of the whole signal
route with the trunk wires held, on run r21's global route (its
5_1_grt.odb, a clean-checkout build of f923be2). No stage of the flow
was rerun for the probe and the trial. The trial scripts ran as committed
at b900c15 (the first form below) and 642d2c9 (the second form):
``scripts/hold_trunks.py``, ``scripts/trunk_room.py``,
``flow/backend/trunk_width_probe.tcl``, ``flow/backend/trunk_check_drc.tcl``,
``flow/backend/trunk_signal.tcl`` and ``flow/backend/trunk_eval.sh``. The
attempt was kept, and its two sessions became the flow's detailed route
(0b2309b, 551d48d); the trial-only scripts and modes were then removed
with run r22's trial scripts, and stand in 642d2c9.

What the router's source says, checked against the installed tool
-----------------------------------------------------------------

Read in the router's source (``io::Parser::updateNetRouting``,
``io::Writer::updateDb``, ``FlexDR::main``, ``FlexDRWorker::canRipup``)
and each point then tried on the installed tool:

- A regular wire is read back segment by segment at the layer's
  default width: the path's width stays 0 and the RULE opcode is skipped,
  so a 0.60 um trunk wire reads as 0.30 um with 0.15 um end extensions.
  Seen below (width probe).
- A wire whose first path has wire type FIXED marks the net fixed; a
  fixed net is never ripped up, and the router writes no new wire for it.
  Seen below (FIXED probe).
- Special wiring is read box by box at each box's own width, with
  truncated ends unless the box's shape type is NONE. Seen below.
- Not in the issue's reading, found by the trial: before writing back,
  the router destroys every regular wire that is not FIXED, of every net,
  special nets included, and writes only the nets it routed; and with
  special nets that have instance pins, its write-back of pin access
  stops (``[ERROR DRT-0300] Preferred access point is not found``, or a
  segmentation fault in ``odb::dbITerm::setAccessPoint`` when the pin
  access was written by ``pin_access`` in a session before).

Step 1: the probes
------------------

Width. ``scripts/trunk_room.py`` found a 0.60 um met3 segment of
clock_tree_clk_263_net on run r21's routed database (centre line at
y = 1538.50 um, 1611.08 to 1635.37 um) with 2.5 um of free met3 above
it. ``flow/backend/trunk_width_probe.tcl`` adds an 8 um, 0.30 um met3
wire of a new net above it and runs ``drt::check_drc`` on a box round it
(2 threads, one session each):

=======================  ====================  ============================================================
Probe wire centre        Gap to the real       Router's markers
above the trunk's        0.60 um edge
=======================  ====================  ============================================================
+0.45 um                 0 (touching)          Metal Spacing, clock_tree_clk_263_net and the probe,
                                               (1617.85, 1538.65) to (1626.15, 1538.80)
+0.60 um                 0.15 um               none
+0.75 um                 0.30 um               none
+0.60 um, trunk nets     0.15 um               Metal Spacing, (1617.85, 1538.80) to (1626.15, 1538.95)
as special wiring
+0.75 um, the same       0.30 um               none
=======================  ====================  ============================================================

The touching probe's marker starts at 1538.65 um, 0.15 um above the
trunk wire's centre line: the router reads the trunk wire as 0.30 um
wide, and a signal wire 0.15 um from the real wire passes its check.
Read as special wiring, the same trunk wire has its true edge at
1538.80 um, and the 0.15 um gap is marked. **The router reads a trunk
net's regular wire at 0.30 um; special wiring at its true width.**

FIXED. ``scripts/hold_trunks.py fixed`` encoded the 466 trunk nets of
run r22's trial A trunk-only route (r21's global route, all 466 trunk
nets on met3 and met4, 0 deviations) again with wire type FIXED, shape
for shape (``scripts/trunk_shapes.py``: 18,641 shapes, all alike). The
signal nets whose guides lie inside the window (700, 450) to
(1000, 750) um, 2,343 nets, were then routed to the end
(``flow/backend/trunk_signal.tcl`` with WINDOW):

=================================  =================================  ==============  ================================
Trunk wires                        Violations by iteration            Time (threads)  Trunk nets after
=================================  =================================  ==============  ================================
ROUTED, guides kept (control)      1,645, 1,143, 1,067, 22, 0         821 s (3)       238 of 466 laid again
                                                                                      (16,483 shapes, 12,019 alike)
FIXED, guides removed              701, 199, 124, 0                   623 s (4)       466 kept shape for shape
=================================  =================================  ==============  ================================

**A FIXED trunk net keeps every shape through a detailed route.** But
the FIXED result read again with the trunk nets as special wiring
(true width) gives 113 markers in the window on ``drt::check_drc``, 108
of them met3 spacing between a signal net and a trunk net (for example
u_rate_control/net13224 against clock_tree_clk_29_net); the same check
of run r21's routed database gives 3 markers in that window, none
touching a trunk net. FIXED alone lets signal wires too close to the
0.60 um wires, as the width probe foretold.

Step 2: the trial
-----------------

Session 1 is run r22's trial A trunk-only route (466 trunk nets on met3
and met4 in a session of their own, 0 deviations on the trunk report;
the route_trunks step of 0177bf3). On run r21's global route every net
that the trunk report counts already carries the trunk rule and the
CLOCK type (``scripts/hold_trunks.py adopt`` found none to adopt).

First form: the trunk nets themselves marked special, with special boxes
of their wires (``hold_trunks.py special``). The signal route (8
threads) ran 45,501, 24,741, 22,702, 3,708, 498, 68, 21, 11, 11 and 0
violations in 23 min 38 s, and then the write-back stopped with
DRT-0300 and wrote no database. In a window (6 threads) the same form
stopped with a segmentation fault in the write-back, with or without
the pin access written in a session before.

Second form, the one judged: each trunk net's wire FIXED (never ripped
up, never written over), and one net of no pins, pqr_trunk_shadow,
marked special, that carries a special box for every shape of every
trunk wire at its true size (``hold_trunks.py shadow``; 9,616 boxes and
9,025 vias). In the window (12 threads): 717, 233, 163, 6, 2, 2, 0
violations in 197 s; every trunk net kept shape for shape after
``hold_trunks.py unshadow``; the true-width check gives 4 markers, none
touching a trunk net.

The whole signal route in that form (12 threads, with the flow's
detailed-route arguments, ``flow/backend/trunk_signal.tcl``): 45,844,
22,991, 18,838, 3,143, 372, 54, 7, 3, 3 and 0 violations in 1,005 s
(16 min 45 s; the trunk-only route of session 1 took 305 s in run r22).
``flow/backend/trunk_eval.sh`` then gave the trunk wires back
(``hold_trunks.py unshadow``), compared them, ran the trunk report, and
built filler cells, the final database and its GDS as the flow's base
variant in a work folder of the trial's own (run r21's other stages
linked), and ran sign-off's layout and timing items on that database
(``signoff run signoff/pqr.toml -D work=FOLDER -D stage=base/6_final
--only drc,lvs,routing,antenna,parasitics,slack,clocks,electrical -j 4``):

=================================  ==========================  ==========================
Measure                            run r21 routed database     trial (second form)
=================================  ==========================  ==========================
trunk report (routed)              2,516 deviations            0, passes (466 trunk nets)
trunk wires against session 1      -                           466 kept, 18,641 shapes
router violations                  0                           0
detailed route                     20 min (10 threads)         16 min 45 s (12 threads)
                                                               plus 5 min trunk-only
sign-off DRC                       passes (final database)     3 of 3, no marker
sign-off LVS                       passes (final database)     10 of 10
parasitics (no open net)           passes                      3 of 3, bypass_clk included
routing                            passes                      6 of 6
setup, worst                       +0.086 ns                   +0.232 ns
hold, worst (removal at ss)        -0.065 ns                   -0.075 ns
antenna                            92 nets                     71 nets
electrical                         3 pins over                 3 pins over (bypass_clk)
clocks                             6 pins over (slew at tt)    22 of 22
clk skew (sign-off, before ECO)    0.584 ns                    0.633 ns
wire length                        -                           3,772,663 um, 603,748 vias
=================================  ==========================  ==========================

Run r21's column is sign-off's same items on its routed database (run
r22's record), DRC and LVS from its final database. The trial's verdict
on these items: SIGNOFF FAIL on antenna, slack and electrical only; DRC
took 1,651 s and LVS 1,010 s beside the other items.

The misses of the trial's database are those of run r21's routed
database, which the ECO repairs: the removal path from the core reset
synchronizer (u_rst_core/second_stage to u_core/shadow_omega[1], -0.075
against -0.065 ns), the bypass clock port's long net to its root buffer
(327.5 fF against 198.7, the ECO's input buffers), and antennas.

Decision
--------

The attempt is kept: zero trunk deviations on the routed database, zero
router violations, DRC and LVS clean, no open net, and the route well
under an hour. The flow's detailed route is now the two sessions of the
trial (``flow/backend/trunk_route.tcl`` with ``route_trunks.tcl``,
``scripts/hold_trunks.py shadow``, ``flow/backend/detail_route.tcl``,
``hold_trunks.py unshadow``, and ``scripts/trunk_shapes.py --same``, which
fails the stage if a trunk wire is not kept shape for shape; it failed
on the control route of the FIXED probe, 238 nets changed, as it must).

The route stage as committed (551d48d, ``make -f flow/backend/Makefile
WORK=FOLDER route`` on run r21's global route, 10 threads) took 28 min:
the trunk-only session 4 min 20 s (1,016, 61, 42, 0 violations), the
signal session with pin access 23 min (detailed route 19 min 47 s,
the same violation counts as the trial), the fill 9 s; the trunk wires
came back shape for shape and the routed database's trunk report
(``make -f flow/backend/Makefile trunks-routed``) passes. Its
5_1_grt_trunks.odb is byte for byte trial A's (4 threads), and its held
signal-route database byte for byte the trial's (12 threads). The first
start of the stage stopped at its guide check (``grt::have_routes`` is
false once the held trunk nets have no guides), fixed in 551d48d.

Step 3 not done: the ECO keeps it
---------------------------------

The ECO still drops every trunk net's wire and routes it again in its
signal route (``reroute_trunk_nets``), so the final database keeps the
deviations of the ECO's route. On run r21's databases the ECO's edits
leave 316 of the final database's 711 trunk nets with the pins they had
on the routed database; 150 changed pins (pad stages, clock-cell swaps,
input buffers), 245 are new (pad stage and input buffer nets), and 62
carry an antenna diode. Keeping the attempt through the ECO therefore
means holding the 316 in every ECO routing session, as the flow's route
does, and routing the other 395 on met3 and met4 in sessions of their
own around the routed signal nets, which the ECO's sessions cannot do as
they stand: the router keeps one layer range a session, and the ECO's
first session runs three detailed routes (the edits' route and two
antenna rounds) on a design that the router reads once. Run r14's trial
(trunk nets on met3 and met4 after the signal route: 11,904 router
violations) is the warning for the 395.

A probe of that warning (single sessions written for this record, not
committed): on run r21's final database the 395 trunk nets lost their
wires, the 316 were held as in the flow's route, every other wire was
encoded FIXED and lost its guides, and the 395 were routed alone on met3
and met4 (4 threads). The router ran 3,478, 2,651, 2,486, 2,175 and 2,031
violations in its first five iterations, about five minutes each, and
was stopped in its sixth after 39 min: around routed signal wires that
cannot move, the trunk nets' via stacks down to their pins do not find
room quickly, if at all. So the ECO's trunk nets cannot simply be routed
last. What the next attempt needs is one of: the ECO's clock edits made
before the route (the input buffers, the root pad stages and the
adoption run on placement estimates already; the clock balance, with its
241 pad stages and 93 swaps, runs on extracted arrivals and would need
the routed tree's arrivals from a first route), or an ECO route that
frees the signal nets round each changed trunk pin. This is the work
left for release 1.1.
