Clock-path slew at ss: runs r45 and r46
=======================================

The SDC holds every clock path to a transition of 0.40 ns
(``set_max_transition -clock_path 0.40``, the plan's Grade set), on top of
0.75 ns on data paths. On the layout of 47d431f (run r44's), 18 clock pins
are over that limit at ss 100C 1.60 V in both modes, while sign-off's
electrical item passes. Run r45 rebuilds that layout and shows the miss
with the project's own check; run r46 takes the mended clock tree through
the layout. Times are in ns.

Changes
-------

- 742fb8b (check): ``scripts/clock_slew.tcl`` (``make clock-slew``, one of
  the own checks) holds every pin of the clock network, from the clock
  ports' first cells to the register, clock-gate and SRAM clock pins, to
  the SDC's clock-path limit at ss, tt and ff in func and shift mode, one
  session each, on the views' extracted SPEF. The limit is read as the
  SDC sets it. checks-bad runs it on the placed database, whose clock
  nets have no tree, where it must fail; run by hand on run r45's placed
  database it fails with 7,216 of 7,216 clock pins over at ss (the
  checks-bad target itself has not run yet).
- e17d885 (flow): the tree builder's sizes give at most 0.30 ns of
  Liberty slew at ss (clkbuf_4 to 50 fF, clkbuf_8 to 100 fF, clkbuf_16 to
  180 fF, where a clkbuf_16 took 250 fF, 0.39 ns in its table, before);
  the size estimate takes the clustering's Steiner factor; a node at
  level 2 or 3 over 12 children or the largest size's load becomes
  several buffers at the same level; the top level's branches (about
  1.2 mm) and the way from each clock pin take a repeater; the ECO's
  clock slew guard holds every other clock cell to 0.36 ns at ss on the
  extracted parasitics.

Cause
-----

Read on run r45's clock-tree database (placement parasitics, ss): one
level 2 buffer, clock_tree_clk_124 (clkbuf_16 in the dense centre of the
core), drove 17 level 1 buffers over a half perimeter of 476 um; its
output read 0.442 and its loads 0.4425. Level 2 nodes with 15 to 17
children read 0.34 to 0.38, the top level's four branches (1,100 to
1,217 um, one clkbuf_16 each) 0.37 to 0.41, and the clk root net
(1,054 um) 0.36. The sizes allowed a clkbuf_16 up to 250 fF, which its ss
table alone puts at 0.39 ns, and the estimate that picked the size took a
Steiner factor of 1.6 for any fan-out over 8, while 17 pins spread over
the box take about twice the half perimeter.

Runs
----

Run r45 is ``make signoff`` from a clean clone of 47d431f, whose RTL,
flow and placement inputs are those of run r44. Global route 86 min,
detailed route 32 min, ECO round 2 nothing to repair. The sign-off run
was stopped once it had written its parasitics; the views' SPEF was
written by ``make views``. The clock slew check on its final database:

===============  =====  ======  ======  ====  ===========================
Parasitics       Mode   Corner  Pins    Over  Worst
===============  =====  ======  ======  ====  ===========================
views (extract)  func   ss      11,842  19    0.4500 clock_tree_clk_112/A
views (extract)  shift  ss      11,842  19    0.4500 clock_tree_clk_112/A
views (extract)  both   tt, ff  11,842  0     0.2830 (tt), 0.2048 (ff)
sign-off's       func   ss      11,842  19    0.4502 clock_tree_clk_112/A
sign-off's       shift  ss      11,842  19    0.4502 clock_tree_clk_112/A
sign-off's       both   tt, ff  11,842  0     0.2834 (tt), 0.2051 (ff)
===============  =====  ======  ======  ====  ===========================

The 19 are clock_tree_clk_107/A to clock_tree_clk_123/A (the 17 level 1
buffers), clock_tree_clk_124/X, and the antenna diode ANTENNA_1304 on the
same net; without the diode these are the 18 pins reported on run r44's
layout, at the same 0.4502.

A trial of e17d885's tree on run r45's placement (same content as run
r46's clock-tree stage) built 590 clock buffers (562 before), split 14
nodes and placed 6 spine repeaters (4 on clk's top level, 2 on
lite_clk's) and one repeater on each trunk from the pins (clk 1,081 um,
lite_clk 235 um). On its clock-tree database every pin of the clk and
lite_clk trees is within 0.334 at ss on placement estimates (the level 4
branch clock_tree_clk_325, 968 um); the bypass_clk port's net to the tree
builder's root reads 2.548 there, as on run r45's clock-tree database,
and is buffered by the later stages (run r45's final database: 0.45 worst
over all clock pins). Late arrivals before the balance 3.115 to 5.432
(r45: 2.667 to 5.275); after it, 4.932 to 5.432 with 301 pad stages (r45:
4.793 to 5.291 with 219). Setup after the stage's repair, with the clear
arcs on: -0.04 (r45: -0.32).

Run r46 is ``make signoff`` from a clean clone of e17d885. Clock-tree
stage as in the trial (the same figures). Global route 0 overflow (setup
-0.17 and hold -0.03 in the flow's view with the clear arcs on; run r45:
-0.33 and -0.06), detailed route 0 violations, the trunk wires back shape
for shape (663 trunk nets). The ECO's first session stopped in its
stubborn-hold step (STA-0116: with the slow and fast libraries loaded,
get_lib_cells gives two cells for one name, and replace_cell refuses
them; the hold repair had left u_rate_control/count_missing[1]/RESET_B at
-0.047). e0a0b41 passes the cell's name; ``make signoff`` in the same
build folder kept every stage before the ECO by its stamps and ran the
ECO again: three clear pins took delay steps (count_missing[1] a
dlygate4sd1_1, +0.059; two s_lite_r* pins a buf_2), the slew guard
stepped no cell. Its round 2 found no pin over a slew or capacitance
limit (its report holds the SDC's limits, the 0.40 ns on clock paths
among them), setup +0.139 and hold +0.052 in its view, no antenna, and
two leaf cells (clkdlybuf4s15_2 before registers) at 0.234 and 0.230
over the 0.23 register-driver guard, which stepped them to clkbuf_4 and
started round 3.

The clock slew check's sessions run by hand on the ECO's round 2
database and its extraction (ss and ff only; that extraction has no tt
SPEF):

=====  ======  ======  ====  ======================================
Mode   Corner  Pins    Over  Worst
=====  ======  ======  ====  ======================================
func   ss      11,996  0     0.3455 clkbuf_leaf_5_bypass_clk/A
shift  ss      11,996  0     0.3455 clkbuf_leaf_5_bypass_clk/A
func   ff      11,996  0     0.1588 clkbuf_leaf_5_bypass_clk/A
shift  ff      11,996  0     0.1588 clkbuf_leaf_5_bypass_clk/A
=====  ======  ======  ====  ======================================

Round 3 stepped the two leaf cells and found nothing to repair: no pin
over an SDC limit, setup +0.065 and hold +0.050 in the ECO's view, clock
spread 0.439; the final database and GDS were written and ``make views``
extracted its SPEF. The clock slew check's six sessions, run by hand in
parallel on the final database with the views' SPEF:

=====  ======  ======  ====  ======================================
Mode   Corner  Pins    Over  Worst
=====  ======  ======  ====  ======================================
func   ss      12,012  0     0.3468 clkbuf_leaf_5_bypass_clk/A
shift  ss      12,012  0     0.3468 clkbuf_leaf_5_bypass_clk/A
func   tt      12,012  0     0.2196 clkbuf_leaf_5_bypass_clk/A
shift  tt      12,012  0     0.2196 clkbuf_leaf_5_bypass_clk/A
func   ff      12,012  0     0.1591 clkbuf_leaf_5_bypass_clk/A
shift  ff      12,012  0     0.1591 clkbuf_leaf_5_bypass_clk/A
=====  ======  ======  ====  ======================================

``make views`` then stopped on run r46's final database: view_timing's
own guard, that folding the grade set's derates into the SDF moves the
worst setup slack by at most 1 ps, failed on the ss aged view (0.1394 ns
with the derates, 0.0799 ns folded; the fresh ss, tt and ff views were
written). So run r46 has no complete set of hand-off views, and the own
checks, which ``make signoff`` runs after the views, did not run; the
cause was not looked into. The whole sign-off run of run r46 had not
finished when this record was written, so run r46 has no sign-off
verdict here, and its setup and hold figures are the ECO's own. The
items it had printed by then all passed: design, size, structure,
equiv (6 of 6), bench (17 of 17), coverage, antenna, placement, power,
macros, gatesim (24 of 24), exceptions, clocks, constrained, sdc,
routing, ir, mutants, lvs (10 of 10) and rtl (7 of 7, so the rtl
item's 'tool:' rows would be stale on this database); slack,
electrical, drc and the rest had not been printed. The layout
picture doc/images/pqr_r46_routed.png is drawn from run r46's GDS.
