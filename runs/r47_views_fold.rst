Folded derates of the hand-off views: runs r47 and r48
======================================================

``make views`` stopped on run r46's final database: folding the grade
set's derates into the ss aged view's delays moved its worst setup slack
from 0.1394 to 0.0799 ns, against the view generator's 1 ps guard, so no
own check ran inside ``make signoff``. This record holds the cause, the
mend, the new own check and the whole run of the mended head. Times are
in ns unless a figure says ps.

Changes
-------

- 0a3ec63 (comment): the comment above the ECO's clock slew guard says
  that a clkbuf_16 over the tree's limit is reported and left out of the
  count, as the code does.
- cf763e7 (views): the view session and the fold move to
  ``flow/backend/view_fold.tcl``. For every pin pair of a cell whose
  IOPATH arcs give an output edge more than once, the view writes an arc
  table (one row for each input edge, with the delays of the arcs that
  edge starts), and ``flow/backend/derate_sdf.py`` writes those rows as
  ``IOPATH (posedge PIN)`` and ``(negedge PIN)`` in place of write_sdf's
  entries. derate_sdf.py fails on a pin pair with more than one IOPATH
  and no row, on a row with no IOPATH, and on a timescale other than
  1 ns. The guard stays at 1 ps. New own check ``make fold-arcs``
  (``scripts/fold_arcs.tcl``), with a bad case in ``checks-bad``.
- eb9e22f (pending): the rtl item's two 'tool:' rows are removed, since
  the item passed 7 of 7 on run r46's final database.

Cause
-----

write_sdf writes one IOPATH for each timing arc set, with one value for
each output edge, and without an edge or a condition where the library
gives none. sky130_fd_sc_hd describes xor2, xnor2, xnor3, mux2 (S to X)
and mux2i (S to Y) by two arc sets between the same pins, one positive
and one negative unate, with no ``when`` or ``sdf_cond``. Each such pin
pair got two IOPATH entries, and read_sdf, which matches an entry without
a condition to every arc set between its pins, gave both arc sets the
values of the last one. On run r46's final database that is 4,267 pin
pairs. The worst setup path with the folded delays ended at the falling D
of u_rate_control/d1_sum[10], through u_rate_control/_10635_ (xor2_4), B
rising to X falling: 0.2139 with the derates, 0.3439 folded (0.30328, the
other arc set's value, times 1.134). Every view and every early view had
such arcs; the guard caught the ss aged view once the layout put one on
its worst path. read_sdf matches an entry with an input edge only to the
arcs that start with that edge, which is what the mend relies on.

Check on run r46's final database
---------------------------------

``scripts/fold_arcs.tcl`` run by hand on run r46's final database with
the views' SPEF (five sessions side by side, 1 min 44 s). Each view
compares 827,168 arcs (cells and wires, min and max), 17,068 of them on
pin pairs with two arc sets:

====================  ==========  =====  ===========  ==========
Fold                  Views       Off    Worst (ps)   Result
====================  ==========  =====  ===========  ==========
cf763e7               all ten     0      0.0107       PASS
0a3ec63 (no table)    all ten     8,521  98.8 to      FAIL
                                  to     283.5
                                  8,534
bad case (no edges)   ss aged     8,531  283.5        FAIL
====================  ==========  =====  ===========  ==========

"0a3ec63 (no table)" is the check run in a scratch copy of the tree whose
derate_sdf.py is 0a3ec63's, taking the new ``--arcs`` argument without
using it; the ten folds are the five views and their early views. The
bad case takes the input edges out of the folded SDF, which gives
write_sdf's two entries again. The view generator itself, on the same
database: ss aged 0.1394 with the derates and 0.1393 folded (0.0799 with
0a3ec63's fold).

Runs
----

Run r47 is ``make layout`` from a clean clone of 0a3ec63, started at the
beginning of this work, then ``make signoff`` in the same build folder
after 1ab68ed was pulled (no layout input changed, so every layout stage
was kept). Synthesis and placement took 37 min, the clock tree 15 min,
the global route 135 min, the detailed route about 30 min and the ECO
about 50 min, with the same round 3 readings as run r48 (setup +0.065,
hold +0.050, nothing to repair). Its final DEF equals run r48's byte for
byte, its whole sign-off run gives SIGNOFF PASS with 28 passed and writes
the same 15 figures to runs/signoff.csv, check_abstract's worst is 7.6
ps, and the clock slew and fold checks read as run r48's below.
Its own checks give 13 of 14, as run r48's: the clock trunk report fails
on the final database with the same 2,810 deviations on 773 trunk nets,
and every other check, checks-bad among them, passes.

Run r48 is ``make signoff`` of eb9e22f in a copy of the build folder of
that clean run of 39b3ea2, which had stopped in ``make views`` on the
ss aged view's guard, as run r46 had. Every stage up to the extraction
was kept by its stamps; the ECO ran again, since 0a3ec63 changed a
comment in one of its inputs, and gave the same readings as run r46's:
round 2 setup +0.139 and hold +0.052 in its view, round 3 nothing to
repair with setup +0.065 and hold +0.050, and a final DEF and netlist
equal byte for byte to those of the run it continues. Then, side by
side: the whole sign-off run (34 min), the views (17 min) and the own
checks (33 min); 93 min from the placed database on.

Sign-off: SIGNOFF PASS, 28 passed; not applicable: lock, frozen,
rebuilt, levels, faults, record (runs/signoff.csv is this run's). Among
them rtl 7 of 7 (the synthesized netlist's 7,052 registers proved equal
to the RTL's), routing 6 of 6 (on this 47 GB machine it ran inside the
whole run), electrical 19 of 19, slack 42 of 42 (setup func ss +0.13924,
u_rate_estimate/close_stripe[1] to u_rate_control/d1_sum[12]; hold ff
+0.082298; removal ff +0.17761), drc 3 of 3 (2,020 s), lvs 10 of 10, ir
(VDD 0.38233 %, 6.88 mV), power 152.1 mW, bench 17 of 17, gatesim 24 of
24, mutants 28 of 30 and 19 of 20, equiv 6 of 6.

Views: the five folds passed their guard. The view sessions time the
outputs unloaded and the inputs without a driving cell, as the views are
written, so their slacks are not sign-off's:

==================  ============  ===========  ============  ===========
View                Setup         Setup        Hold          Hold
                    (derates)     (folded)     (derates)     (folded)
==================  ============  ===========  ============  ===========
ss 100C aged        0.1394        0.1393       0.2175        0.2175
ss 100C fresh       0.9071        0.9070       0.4738        0.4738
tt 25C              3.0666        3.0666       0.1878        0.1879
ff -40C fresh       3.8409        3.8409       0.0822        0.0821
ff -40C aged        3.6187        3.6188       -0.0042       -0.0042
==================  ============  ===========  ============  ===========

check_abstract passed (10 views within 20 ps, worst 7.6 ps in ss fresh,
bypass_out_data[78] fall to bypass_clk rise) and failed on its damaged
copy.

Own checks, 13 of 14 pass:

==================  ======  ==================================================
Check               Result  Reading
==================  ======  ==================================================
reset-sim           PASS    RTL and final netlist, 17,250 samples each
scan-sim            PASS    10 chains, 1,087 shifts, 0 wrong
hold-matrix         PASS    ss +0.474 / +0.267, ff +0.082 / +0.050 (fresh /
                            aged)
aged-reports        PASS    ss func setup +0.830 / +0.139, shift +15.217 /
                            +14.238; twelve reports clean
clock-report        PASS    clk skew 0.404 at ss, 0.160 at ff
clock-slew          PASS    0 of 12,012 clock pins over 0.40 at ss, tt, ff,
                            both modes; worst 0.3468 (ss)
fold-arcs           PASS    0 of 827,168 arcs off in each of ten folds, worst
                            0.0107 ps
reset-paths         PASS    u_rst_core to the outputs +0.526 at ss aged
checks-bad          PASS    every check fails on its bad case (clock slew:
                            7,216 of 7,216 pins over on the placed database;
                            fold: 8,531 arcs off)
trunk-guides        PASS    663 trunk nets, 5,780 met1 and met2 guides
trunk-guides-bad    PASS
trunks-routed       PASS    0 deviations on 663 trunk nets
trunks              FAIL    2,810 deviations on 773 trunk nets of the final
                            database (pending row clock_trunks)
trunks-bad          PASS
==================  ======  ==================================================

``make signoff`` exits 2 because the own-checks target fails on the clock
trunk report.
