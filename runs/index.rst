Runs
====

Each row is a run that decided something; run r04 (the reset fix and RTL
freeze) changed the RTL and has no layout of its own. Times are in ns.

===  ==========================  =================  ======  ======  ==============  ===========  ==========  ==========
Run  Commit                      Stage reached      WNS     TNS     Hold            Overflow     DRC         Cell area
===  ==========================  =================  ======  ======  ==============  ===========  ==========  ==========
r01  b2fe073 (RTL)               synthesis          n/a     n/a     n/a             n/a          n/a         0.483 mm2
r02  before b2fe073              global place       -1.54   -1.86   +0.32 (ss)      36% tiles    n/a         n/a
r03  4918f6f                     detailed place     0.00    0.00    +0.31 (ss)      35% tiles    n/a         0.571 mm2
r05  4918f6f, b2fe073 RTL        global route       +0.06   0.00    +0.04 (flow)    2            n/a         n/a
r06  a918f42, b2fe073 RTL        GDS                n/a     n/a     n/a             2            105 router  n/a
r07  c0b615c config, r06 layout  whole sign-off     -0.311  n/a     -0.996 (shift)  2            42 deck     0.636 mm2
r08  f837e71                     detailed place     +0.026  0.00    n/a             n/a          n/a         0.627 mm2
r09  r08 layout, backend steps   global route       -0.06   -0.09   -0.03 (flow)    2            n/a         n/a
r10  55bebbf, r09 database       detailed route     n/a     n/a     n/a             n/a          0 router    n/a
r11  f805f97 to 6cef3e5          whole sign-off     +0.237  0.00    +0.086 (so)     16 (GRT)     10 deck     0.667 mm2
r12  e3df86a, r11 routed db      whole sign-off     -0.047  -0.047  +0.073 (so)     16 (GRT)     0 deck      0.676 mm2
r13  f0da619, clean clone        detailed route     n/a     n/a     n/a             16 (GRT)     0 router    n/a
r14  944e5e6, r12 routed db      ECO (stopped)      +0.66   n/a     -0.58 (routed)  n/a          n/a         n/a
r15  d53817e to 862bbeb, empty   whole sign-off     +0.290  0.00    +0.097 (so)     19 (GRT)     0 deck      0.676 mm2
r16  ed4b55a, 2dc575c, r15 db    whole sign-off     +0.336  0.00    +0.094 (so)     19 (GRT)     0 deck      0.677 mm2
r17  c6a4d4e to bc435ec          whole sign-off     +0.454  0.00    +0.113 (so)     19 (GRT)     0 deck      0.667 mm2
r18  0740c2b-00b0860, r17 place  detailed route     +0.093  n/a     -0.045 (so)     34 (GRT)     0 router    n/a
r19  e006c2e, clean clone        ECO round 2, stop  +0.095  n/a     +0.086 (so)     n/a          0 router    n/a
r20  9065002, clean clone        whole sign-off     +0.095  0.00    +0.086 (so)     n/a          150 deck    0.673 mm2
r21  f923be2, clean clone        release 1.0, PASS  +0.091  0.00    +0.082 (so)     n/a          0 deck      0.673 mm2
r22  trials, r21 global route    detailed route     +0.171  n/a     -0.050 (so)     n/a          0 router    n/a
r23  trial, r21 global route     detailed route     +0.232  n/a     -0.075 (so)     n/a          0 deck      n/a
r24  0b2309b/551d48d, clean      ECO round 2, stop  +0.238  n/a     -0.207 (flow)   n/a          n/a         n/a
r25  5d2d3ca, r24 build folder   whole sign-off     +0.231  0.00    +0.089 (so)     n/a          0 deck      0.673 mm2
r26  046e6b5, 67be884, clean     placement (stop)   -7.21   -229.2  n/a             n/a          n/a         n/a
r28  c6facd1, ccc7c3b, clean     whole sign-off     -3.315  -448.2  +0.111 (so)     0 (GRT)      0 deck      0.677 mm2
r30  8463c52, ceeb76d, clean     whole sign-off     +0.017  0.00    +0.086 (so)     0 (GRT)      1 deck      0.693 mm2
r31  00e7245, r30 routed db      whole sign-off     +0.024  0.00    +0.087 (so)     0 (GRT)      0 deck      0.693 mm2
r32  3780be5, r30 routed db      whole sign-off     +0.023  0.00    +0.086 (so)     0 (GRT)      0 deck      0.694 mm2
r33  272ccd0, r30 routed db      ECO, own checks    +0.023  n/a     +0.009 (eco)    0 (GRT)      n/a         n/a
r34  7b3e77a, clean              ECO (stopped)      -0.483  n/a     n/a             0 (GRT)      0 router    n/a
r35  0a30ab5, clean clone        global place       -0.75   -2.05   n/a             n/a          n/a         n/a
r36  ccfe8c0, clean clone        GRT (stopped)      +0.14   0.00    n/a             n/a          n/a         n/a
r37  e53b13d, clean clone        placement (stop)   n/a     n/a     n/a             n/a          n/a         n/a
r38  a25153b, clean clone        place check fail   n/a     n/a     n/a             n/a          n/a         n/a
r39  1840ff3, clean clone        place check fail   n/a     n/a     n/a             n/a          n/a         n/a
r40  9623879 to b47f8d7, clean   ECO (stopped)      -0.26   -0.59   n/a             0 (GRT)      0 router    n/a
r41  f10adce, clean clone        GRT (stopped)      -0.30   -0.59   n/a             n/a          n/a         n/a
r42  737a097, clean clone        placement (stop)   n/a     n/a     n/a             n/a          n/a         n/a
r43  8763243, clean clone        GRT (stopped)      -1.18   -3.64   n/a             n/a          n/a         n/a
r44  fdc71da to 7192d43, clean   whole sign-off     +0.065  0.00    +0.081 (so)     0 (GRT)      0 deck      0.730 mm2
r45  47d431f, clean clone        final db, slew     n/a     n/a     n/a             n/a          n/a         n/a
r46  e17d885, e0a0b41 ECO        final db (ECO)     +0.065  0.00    +0.050 (eco)    0 (GRT)      0 router    n/a
r47  0a3ec63, 1ab68ed, clean     whole sign-off     +0.139  0.00    +0.082 (so)     0 (GRT)      0 deck      0.732 mm2
r48  eb9e22f, 39b3ea2 build      whole sign-off     +0.139  0.00    +0.082 (so)     0 (GRT)      0 deck      0.732 mm2
===  ==========================  =================  ======  ======  ==============  ===========  ==========  ==========

WNS is setup at ss_100C_1v60 with the aged grade set: with ideal clocks and
placement parasitics up to r03 and at r08 (there with the clear arcs timed),
from the flow's report at r05 and r09, and from the sign-off run with
extracted parasitics at r07, r11, r12, r15, r16 and r17 (so: sign-off's
hold), and at r18 from sign-off's timing checks on the routed database
before the ECO, at r19 from sign-off's slack item on the ECO's first
session result (runs/r19_clean_checkout.rst), and at r20 and r21 from
the whole sign-off run on the final database (runs/r20_clean_checkout.rst,
runs/r21_release.rst), and at r22 from sign-off's timing checks on trial
D's routed database (runs/r22_trunk_study.rst; ten trunk nets of it are
open, so its figures are not those of a usable layout), at r23 from
sign-off's layout and timing items on the trial's database with fill and
GDS, before the ECO (runs/r23_trunk_hold.rst), at r24 from the ECO's
repair round, which stopped on 372 open trunk nets, and at r25 from the
whole sign-off run on the final database (runs/r24_clean_checkout.rst),
at r26 (which stands for runs r26 and r27) from the placement's repair
with scan_en's 5 ns in the flow, and at r28 from the whole sign-off run
on the final database, where the worst setup is shift mode's on scan_en
and func mode's worst is +0.241 ns (runs/r28_release.rst), and at r30 and
r31 from the whole sign-off run on the final database
(runs/r30_release.rst), at r32 likewise, at r33 from the ECO's last
round and at r34 from the clock-tree database at ss fresh without the clear
arcs (runs/r32_release.rst).
At r35 WNS and TNS are of the global placement before repair, and at r36
of the placed database, both at ss aged with placement parasitics, ideal
clocks and the clear arcs off; r37 to r39 stopped in or just after the
placement, and r40's are of its clock-tree database with propagated clocks
(runs/r35_release.rst). r41's and r43's are of their clock-tree databases
the same way, r42 was stopped in its placement when the RTL changed again,
and r44's come from the whole sign-off run on its final database
(runs/r41_release.rst). Run r45 rebuilt run r44's layout to read its
clock-path slew, and run r46 is the layout of the mended clock tree
(runs/r45_clock_slew.rst). r47's and r48's come from the whole sign-off run on the final database,
and their cell area is sign-off's (runs/r47_views_fold.rst).
Run r21 is the release run of release 1.0, from a
clean checkout of f923be2. Run r46's are its ECO's round 3 readings on the final database
(runs/r45_clock_slew.rst). Run r14's are the ECO's first
readings on the routed database, before its repairs. Overflow is the
placer's routability estimate (tiles) at r02 and r03 and global routing's
count after. Cell area is the flow's synthesized or placed standard-cell
area.

runs/signoff.csv holds the figures of run r48's whole sign-off run, written
by ``signoff run --record`` in that run's ``make signoff`` (runs r11's,
r12's, r15's, r16's, r17's, r21's, r28's, r30's and r44's are in the
file's history). Run r48 gives SIGNOFF PASS on the present design, and
run r47, from a clean clone, gives the same final DEF and writes the
same figures (runs/r47_views_fold.rst).
Run r31 recorded its own in its build folder; they are not kept, since its
database breaks scan shift (runs/r30_release.rst).

Function runs (signoff, --only lock,design,bench,coverage,mutants):

===========================  =====================================================
Commit                       Result
===========================  =====================================================
b2fe073                      bench 14 of 14, mutants 26 of 30 and 20 of 20
2481c91                      bench 14 of 14, mutants 28 of 30 and 20 of 20 (the
                             open-loop rate case catches the code-parameter
                             faults), coverage passes
88c9734                      bench 16 of 16 (11 runs), lines 99.7%, branches
                             98.7%, mutants 27 of 30 and 20 of 20 (run r08)
===========================  =====================================================
