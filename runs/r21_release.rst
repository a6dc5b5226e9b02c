Release run: clean-checkout make signoff, SIGNOFF PASS
=======================================================

Run r21 is ``make signoff`` from a fresh clone of main at 43d73c7 with an
empty build folder, started at 18:16:43 at the pinned thread counts (8
for the front end, the tree, the global route and the sign-off run, 10
for the detailed route, 12 for the ECO). At 19:27:44, during its detailed
route, the clone was fast-forwarded to f923be2, which removed the pending
row for slew at ss (signoff/pending) and added run r20's record
(``git diff --stat 43d73c7 f923be2``: signoff/pending and runs/ only).
No stage of the flow reads those files; the sign-off run, which reads
signoff/pending, started after the advance. Every result of the run is
therefore what a clean checkout of f923be2 builds. It is the release run
of release 1.0: the commits after it change only records and documents.

``make signoff`` ran for 1 h 54 min 47 s (``/usr/bin/time``) and exited
with status 2: the whole sign-off run gave **SIGNOFF PASS** (28 checks
passed; not applicable: lock, frozen, rebuilt, levels, faults, record), and
of the project's own checks only the clock trunk report failed, as listed.

Stage times
-----------

From the result file times; placement ran beside a trial of the ECO on
run r20's routed database (6 threads), the rest alone:

===========================================  =============  ============
Stage                                        Time           Run r20
===========================================  =============  ============
synthesis                                    1 min          1 min
floorplan                                    1 min          1 min
placement                                    17 min         19 min
import and clock tree                        6 min          6 min
global route with the repairs and antennas   20 min         21 min
detailed route and fill                      20 min         20 min
extraction of the routed database            1 min          1 min
ECO first session                            17 min         16 min
extraction and repair round 2                2 min          2 min
final report and GDS                         4 min          4 min
sign-off run beside views and own checks     25 min         26 min
total (``make signoff``)                     1 h 55 min     1 h 57 min
===========================================  =============  ============

The trunk report on the final database and its bad case, which make's
own-checks target did not reach after the routed database's trunk report
failed, were run after it on the same build folder
(``make -f flow/backend/Makefile trunks`` and ``trunks-bad``).

ECO
---

The first session repeats run r20's up to its route: 4 bypass_clk input
buffers, 3 slew-guard steps, 93 swaps and 241 pad stages, 242 trunk nets
adopted, one stubborn hold cell, 474 cells changed and 695 nets rerouted;
then every trunk net with a wire, 466 of them, lost it and was routed
whole under the rule; the antenna rounds added 241 and 14 diodes. Repair
round 2 (logs/sky130hd/pqr/eco/eco_round_2.log): 0 slew or capacitance
pins, setup +0.091 ns, hold +0.034 ns (the flow's aged grade at both
corners), 0 antenna nets, 0 read-data detours, 0 clock cells over
0.23 ns, late-arrival spread 0.484 ns (run r20: 0.571 ns), so nothing to
repair; 95 SRAM address and mask pins between 0.10 and 0.75 ns and
-1.245 ns with the clear arcs on, neither judged. The ECO on run r20's
routed database at 6 threads gave the same figures and a database of the
same size.

Whole sign-off run
------------------

``signoff run signoff/pqr.toml --record -j 8`` (signoff 1.6d) on
eco/6_final: SIGNOFF PASS, 28 passed.

- slack 42 of 42: worst setup +0.091 ns, func at ss (bypass_rst_n to
  u_rst_bypass/first_stage D, under its 5 ns set_max_delay); worst hold
  +0.082 ns at ff (u_predictor/u2_scaled[139] to u2_scaled[137]).
- electrical 19 of 19: no pin over slew or capacitance at any corner
  (154 listed SRAM macro pins held to the SDC's limits).
- clocks 22 of 22: clock pin slew 139.5 ps at tt; clk insertion 4.466 ns
  at ss; port skew 0.196 ns.
- routing 6 of 6, drc 3 of 3 (0 markers), lvs 10 of 10, parasitics 3 of 3,
  antenna 1 of 1.
- power 148.95 mW at the workload's activity; ir 0.378% (6.81 mV).
- design, size, bench, structure, crossings, coverage, equiv, grid,
  corners, placement, constrained, exceptions, sdc, mutants (28 of 30
  and 20 of 20), macros, gatesim, rtl and goals pass.
- runs/signoff.csv holds the run's recorded figures.

``signoff run signoff/pqr.toml --release`` on the same build folder (its
own --out) is recorded under Release bars below.

Notes that sign-off printed and that stand as weaknesses, not failures:
the equivalence of 41 of 20,826 compare points (u_mapper.l5_product
bits) rests on 20,000 random cycles rather than a full proof; the SRAMs
are black boxes to LVS and DRC, and their power and timing are estimates
from typical-only views; DRC did not check density.

Own checks
----------

- reset simulation, RTL and final netlist: PASS, 17,250 samples each;
- scan trace and scan simulation: PASS, 6,754 flops on 10 chains, 1,049
  shifts;
- hold matrix: PASS; ss +0.431 / +0.253 ns, ff +0.082 / +0.029 ns (fresh
  / aged), none failing;
- aged reports: PASS, all twelve clean; setup at ss func +0.414 fresh,
  +0.091 aged;
- reset paths: PASS (placed, final, ff fresh and aged);
- clock report: PASS; clk skew at ss 0.446 ns (4.255 to 4.701 ns, mean
  4.464) against 0.500, ff 0.169 ns (mean 1.573); lite_clk 0.191 ns, mean
  4.415 at ss and 1.535 at ff; bypass_clk 0.147 ns, mean 2.962 at ss and
  1.080 at ff;
- abstracts: PASS, 10 Liberty views within 20 ps of the block, and the
  check fails on its damaged copy;
- trunk guides: PASS, every one of 4,859 met1 and met2 guides of the 466
  trunk nets is pin access, and the check fails on its bad case;
- clock trunk report: FAIL (listed miss), 2,516 deviations on the routed
  database and 3,459 on the final database (711 trunk nets; met1 1,474,
  met2 1,985; median 2.52 um, nine in ten under 8.3 um, longest
  59.4 um), against run r17's 2,518 and 3,256; the report fails on its
  bad case, as it must.

Figures against runs r17 and r16
--------------------------------

=================================  ==============  ==============  ==============
Figure                             Run r21         Run r17         Run r16
=================================  ==============  ==============  ==============
verdict                            PASS            OPEN            OPEN
setup at ss (sign-off)             +0.091 ns       +0.454 ns       +0.336 ns
hold (sign-off)                    +0.082 ns       +0.113 ns       +0.094 ns
slew pins over at ss               0               149             178
clock pin slew at tt               139.5 ps        146.2 ps        286 ps
clk skew at ss (clock report)      0.446 ns        0.433 ns        0.44 ns
clk insertion at ss (mean)         4.464 ns        4.456 ns        7.133 ns
power at the workload              148.95 mW       147.9 mW        160.2 mW
IR drop on VDD                     0.378%          0.38%           0.43%
DRC markers, LVS                   0, clean        0, clean        0, clean
ECO diodes                         241 + 14        11,998          n/a
trunk deviations, final            3,459           3,256           3,853
make signoff                       1 h 55 min      about 5 h       n/a
=================================  ==============  ==============  ==============

Setup at ss fell from +0.454 to +0.091 ns: the worst path is now the
bypass reset input to its synchronizer under the 5 ns set_max_delay,
which the ECO leaves as the global route's repair left it.

Layout
------

doc/images/pqr_routed.png is the final GDS drawn with the platform's
layer colours (scripts/layout_gds_picture.py), and
doc/images/pqr_r21_final_units.png the final database by unit
(scripts/layout_boxes.tcl and scripts/layout_picture.py). The pin table
of the final database (doc/pin_table_final.txt, flow/pin_order.py
--table) equals flow/pin_table.txt line for line below its header.

Release bars
------------

``signoff run signoff/pqr.toml --release --out FOLDER -j 8`` from the
run's clone, after ``make signoff`` had ended, on the same final
database: SIGNOFF PASS, 29 passed (the record check now compares the
run's 17 recorded figures and passes); not applicable: lock (sign-off
finds no lock folder beside the clone; ``signoff lock`` in the project's
checkout passes), frozen, rebuilt, levels, faults. It took about 29 min
(its DRC item ended at 1,711 s) beside a CI rehearsal. The project's own listed miss, the clock trunk report, is not
one of sign-off's checks.

