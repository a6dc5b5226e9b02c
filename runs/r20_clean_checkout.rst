Clean-checkout run: final database in 1 h 31 min, sign-off FAIL on the ECO's routing
====================================================================================

Run r20 is ``make signoff`` from a fresh clone of main at 9065002 with an
empty build folder, started in the first minutes of a session at the
pinned thread counts (8 for the front end, the tree, the global route and
the sign-off run, 10 for the detailed route, 12 for the ECO). It is the
first clean-checkout run to reach a final database, the views, the whole
sign-off run and the project's own checks. ``make signoff`` exited with
status 2 after 1 h 56 min 45 s (``/usr/bin/time``): the sign-off run gave
SIGNOFF FAIL and the clock report failed. It is not the release run.

Commit 9065002 changed only the ECO's repair round from run r19's build
inputs: the round judges as sign-off does (clear arcs off, slack printed in
ns, SRAM address and write-mask pins held to the SDC's 0.75 ns) and runs
each repair only for what it finds.

Stage times
-----------

From the result file times on this machine (a faster machine than run
r19's; the thread counts are the same):

===========================================  =============  ============
Stage                                        Time           Run r19
===========================================  =============  ============
synthesis                                    1 min          2 min
floorplan                                    1 min          2 min
placement                                    19 min         41 min
import and clock tree                        6 min          11 min
global route with the repairs and antennas   21 min         52 min
detailed route and fill                      20 min         48 min
extraction of the routed database            1 min          2 min
ECO first session                            16 min         41 min
extraction of the first session's result     1 min          2 min
ECO repair round 2 (nothing to repair)       1 min          21 min, stop
final report and GDS                         4 min          n/a
sign-off run beside views and own checks     26 min         n/a
total (``make signoff``)                     1 h 57 min     3 h 42 min
===========================================  =============  ============

The global route repeats runs r18 and r19 (1,633 diodes), the detailed
route ended with 0 violations, and the ECO's first session repeats run
r19's log line for line (bypass_clk 4 input buffers over 1,548 um, three
slew-guard steps, 93 swaps and 241 pad stages, 242 trunk nets adopted,
one stubborn hold cell, 474 cells changed and 695 nets rerouted, antenna
rounds of 237 and 15 diodes).

Repair round 2
--------------

From logs/sky130hd/pqr/eco/eco_round_2.log:

- with the clear arcs on (the flow's own repair setting, not judged):
  setup -1.261 ns, the figure that run r19's round repaired;
- 95 SRAM address or write-mask pins over the run-time view's 0.10 ns
  and within the SDC's 0.75 ns (not judged; worst 0.28 ns at
  u_predictor/g_mem_weight[1].u_mem_weight/u_macro/addr0[8]), which are
  exactly run r19's 95 pins;
- as sign-off judges: 0 slew or capacitance pins, setup +0.095 ns, hold
  +0.004 ns (the flow's aged grade at both corners), 0 antenna nets, 0
  read-data detours, 0 clock cells over 0.23 ns, late-arrival spread of
  clk and lite_clk 0.571 ns;
- "round 2 has nothing to repair": the first session's result, filled,
  is the final database.

So both readings of run r19's round are explained: the setup figure came
from the clear arcs, which sign-off does not time, and the slew pins from
the run-time SRAM view's tighter limit on the address and mask pins.

Whole sign-off run
------------------

``signoff run signoff/pqr.toml --record -j 8`` on the final database
(signoff 1.6d): SIGNOFF FAIL, 23 checks passed; failed routing, drc,
lvs, parasitics and electrical.

- routing 4 of 7: two signal nets open, both trunk nets of the clk tree
  (clock_tree_clk_77_net: clock_tree_clk_73/A does not reach
  clock_tree_clk_62/A; clock_tree_clk_182_net: clock_tree_clk_181/A does
  not reach clock_tree_clk_176/A); 181 met3 spacing errors, between
  clknet_0_bypass_clk and net16187 among others; 3 met3 pieces under the
  minimum area, on the two open nets.
- drc 3 of 5: m3.2 (met3 spacing) 147 markers, m3.6 (met3 area) 3,
  at the same places.
- lvs 9 of 10: the same two opens.
- parasitics 0 of 3: the same two nets have partial parasitics at each
  corner.
- electrical 19 of 20: no pin over slew or capacitance at any corner;
  the one failure is the listed row for slew at ss, which now has nothing
  under it ("remove the row").
- slack 42 of 42: setup +0.095 ns (func, ss), hold +0.086 ns (ff).
- clocks 22 of 22: clock pin slew 139.65 ps at tt, clk latency 4.458 ns
  at ss, port skew 0.182 ns.
- power 148.93 mW at the workload's activity; ir 0.378% (6.81 mV).
- passed as well: design, size, bench, structure, equiv, coverage,
  placement, crossings, antenna, grid, corners, macros, constrained,
  exceptions, sdc, gatesim, mutants, rtl, goals.

Where the routing faults come from: sign-off's routing item on the routed
database before the ECO (``-D stage=base/5_route --only routing``, its own
--out) passes 6 of 6. In the routed database the two open nets have 418
and 1,000 wire shapes; after the first session's detailed route they have
412 and 1,046, with the same cells, pins and places, although the session
never destroyed their wires (they were neither touched nor adopted). The
ECO's detailed route therefore altered trunk wires that it kept, and left
them open; clknet_0_bypass_clk, also kept, changed from 260 to 266 shapes,
and net16187, rerouted whole after its antenna diode, was laid beside it
closer than met3's 0.3 um. The net that stopped run r19's round with
DRT-0206 is the same clock_tree_clk_182_net, so that stop was this fault
met by the next route. Runs r12 to r17 routed every trunk net whole in
their last routing session and passed LVS and DRC; run r18's change (keep
untouched trunk routes through the ECO) is what let it through. The next
commit (43d73c7) routes every trunk net whole in each routing session of
the ECO.

Own checks
----------

From the run's log and build/checks:

- reset simulation, RTL and final netlist: PASS, 17,250 samples each;
- scan trace and scan simulation: PASS, 6,754 flops on 10 chains, 1,049
  shifts;
- hold matrix: PASS; ss +0.444 / +0.244 ns, ff +0.086 / +0.025 ns
  (fresh / aged), no failing endpoint;
- aged reports: PASS;
- reset paths: PASS (placed, final, ff fresh and aged);
- abstracts: PASS, 10 Liberty views within 20 ps of the block (worst
  7.1 ps), and the check fails on its damaged copy;
- clock report: FAIL, clk skew at ss 0.525 ns (4.185 to 4.710 ns, mean
  4.455) over the plan's 0.500 ns; ff 0.179 ns; lite_clk 0.192 ns,
  bypass_clk 0.147 ns at ss. The first session balances on the routed
  tree's extracted arrivals and then reroutes 695 nets and the 242
  adopted trunk nets; on the extraction of its result the round read
  0.571 ns of late-arrival spread. The next commit makes the round
  balance again over 0.50 ns of late spread.
- the trunk guide and trunk reports did not run: make's own-checks target
  lists them after its prerequisites, and the clock report's failure
  stopped them.

Figures against runs r17 and r16
--------------------------------

=================================  ==============  ==============  ==============
Figure                             Run r20         Run r17         Run r16
=================================  ==============  ==============  ==============
setup at ss (sign-off)             +0.095 ns       +0.454 ns       +0.336 ns
hold (sign-off)                    +0.086 ns       +0.113 ns       +0.094 ns
slew pins over at ss               0               149             178
clock pin slew at tt               139.65 ps       146.2 ps        286 ps
clk skew at ss (clock report)      0.525 ns        0.433 ns        0.44 ns
clk insertion at ss (mean)         4.455 ns        4.456 ns        7.133 ns
power at the workload              148.93 mW       147.9 mW        160.2 mW
IR drop on VDD                     0.378%          0.38%           0.43%
DRC, LVS                           150 markers,    clean           clean
                                   2 opens
ECO diodes                         237 + 15        11,998          n/a
=================================  ==============  ==============  ==============

What the run settles and what it leaves
---------------------------------------

- make signoff from an empty build folder reaches a final database, the
  views, the whole sign-off run and the own checks in under 2 h on this
  machine (the target is 5 h).
- The repair round now reads the same slack and slew as sign-off, and on
  this database it found nothing to repair.
- Open: the ECO's routing faults on kept trunk wires (routing, DRC, LVS,
  parasitics), the clock skew 0.025 ns over the plan, the pending slew
  row to remove, and the trunk reports, which did not run.
