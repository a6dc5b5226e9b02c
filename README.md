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

![Routed layout, run r17](doc/images/pqr_routed.png)

Routed layout of run r17 (2.92 x 1.96 mm): PREV, WEIGHT0 and WEIGHT1 west,
LEFT, WEIGHT2 and WEIGHT3 east, RATE south, the logic in the central region
and the bypass bus crossing the corridor between the SRAM columns. The placed
floorplan by unit is in doc/images/pqr_placed.png.

**The block is not signed off.** The last whole sign-off run is run r17's
(runs/r17_gates_at_leaves.rst, Whole sign-off run): SIGNOFF OPEN with 28
checks passing, DRC, LVS, IR, power, clocks and every setup and hold item
among them, and electrical open on the one listed row, slew at ss on 149
pins (runs/signoff.csv). Run r17 rebuilt the frozen RTL with the clock
gates copied to the leaves, an own clock tree of equal depth and a wider
strip above the top SRAMs. Of the project's own checks on it, the views,
reset and scan simulation, hold matrix, aged reports, clock report and
reset paths pass; the clock trunk report fails (3,256 deviations).

## Targets and results

Figures come from the run that each row names (runs/). The routed rows come
from run r17: the frozen RTL (88c9734), placed, clock-tree built, routed and
taken through the ECO from committed scripts (commits c6a4d4e to bc435ec),
judged by the whole sign-off run on the ECO's database
(runs/r17_gates_at_leaves.rst, Whole sign-off run) and by the project's own
scripts on it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle, any P | 1000 samples per 1000 cycles | bench run test=workload, `make function` on 88c9734; run r17, sign-off (bench) |
| Core clock, setup at ss 1.60 V 100 C, aged | 80 MHz (12.5 ns), 375 ps setup uncertainty | every setup item passes in both modes at every corner, worst +0.454 ns (run r16: +0.336 ns) | run r17, sign-off (slack) |
| Hold at ss and ff, fresh and aged, 50 ps uncertainty | >= 0 | every hold item passes, worst +0.113 ns; hold matrix ss +0.528 / +0.419, ff +0.113 / +0.077 ns (fresh / aged; run r16 had 0.000 ns at ff aged), 0 failing | run r17, sign-off and scripts/hold_matrix.tcl |
| Clean aged setup and hold reports | every corner, mode and age clean | all twelve reports clean: setup at ss func +1.207 fresh, +0.455 aged; hold at ss +0.528 / +0.419 and ff +0.113 / +0.077 ns | run r17, scripts/aged_reports.tcl |
| AXI4-Lite clock, bypass clock | 40 MHz synchronous to clk; 62.5 MHz asynchronous | lite_clk timed as synchronous, bypass_clk joins neither (crossings check passes) | run r17, sign-off |
| Modes, scan and clock gating | func and shift at 20 MHz; full scan; clock gating | both modes timed; 10 chains flushed on the final netlist (6,754 flops); 77 clock gates, copied to 1,411 at the leaves | run r17, sign-off and tests/scan |
| Port budgets | samples 5.0, previous line 6.8, count 5.6, indices 5.0, reconstructed 6.8, AXI4-Lite 12.5, bypass 7.2 ns | constrained as specified in constraints/func.sdc (sdc and constrained checks pass); port skew on clk 0.218 ns against 0.5 ns at ss | run r17, sign-off |
| Maximum transition | 0.75 ns data, 0.40 ns clock | fails at ss: 149 pins over 0.75 ns (worst 1.10 ns, placement buffers whose nets took antenna diodes after the ECO's last slew repair; run r16: 178 pins and 9 SRAM read-data pins over capacitance); none at tt or ff; no pin over capacitance | run r17, sign-off (electrical) |
| Clock trunks on met3/met4 at twice minimum width | every clock net above the leaf buffers; a report that fails on any deviation | fails: 3,256 deviations on 627 trunk nets (met1 1,335, met2 1,921; run r16: 3,853 on 1,359), all met1 and met2 pieces beside the pins; 2,518 on the routed database before the ECO; every met1 and met2 guide of a trunk net is pin access; the report fails on its bad case, as it must | run r17, scripts/clock_trunks.py and scripts/trunk_guides.py |
| Outline | 3:2 at 45% starting utilization, fixed at RTL freeze | 2,916.4 x 1,958.4 um = 5,711,478 um2; die_area goal passes | run r17, sign-off |
| Pin edges | samples, previous line, AXI4-Lite north; coder, count, reconstructed south; bypass in west, out east | held by the floorplan check to flow/pin_table.txt | CI, placed checks |
| Layers | signals met1 to met4, power met4 and met5 | signals on met1 to met4, power on met4 and met5; the routing check passes | run r17, sign-off (routing) |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.38% on VDD (6.76 mV) and 0.37% on VSS at 147.9 mW (tt, workload activity; SRAMs at 6 mW each); run r16: 0.43% at 160.2 mW | run r17, sign-off (ir) |
| Cells | about 36,000 (locked planned size 72,000) | 39,091 by stock mapping (r01); 82,404 cells in the flow's netlist | runs r01, r08 |
| Clock skew (clk), plan | 0.5 ns at ss | passes: 0.433 ns at ss (4.238 to 4.671 ns, mean 4.456; run r16 mean 7.133), 0.163 ns at ff (mean 1.573) | run r17, scripts/clock_report.tcl on sign-off's parasitics |
| Clock pin slew, sign-off | 150 ps at tt | passes: 146.2 ps, none of 6,754 pins over (run r16: 286 ps on 19) | run r17, sign-off (clocks) |
| Reset | no control output unknown after reset; clear paths timed | reset simulation on the final netlist passes (17,250 samples); clear paths pass at ss aged and ff fresh and aged: worst setup +0.905 ns, u_rst_lite to the clk registers +1.216 ns (run r16: +0.065 ns), removal +0.108 ns at ff aged | run r17, tests/reset, scripts/check_reset_paths.tcl |
| Routing, antennas, DRC, LVS | clean | routing 6 of 6, antennas, LVS 10 of 10 (517,819 instances) and DRC 3 of 3 (no marker) pass | run r17, sign-off |
| Testbench, mutants, coverage | every run; 85% of 30 and 70% of 20 mutants; 90% lines and branches | 12 runs, 17 of 17 items; mutants 28 of 30 and 20 of 20; lines 99.7%, branches 98.7% | run r17, sign-off (bench, mutants, coverage) |
| Equivalence, RTL match | proved | equiv 6 of 6, rtl 7 of 7 on the final database with the 1,411 gate copies | run r17, sign-off |
| Hand-off abstracts | within 20 ps of the block | passes: 10 Liberty views (ss aged and fresh, tt, ff fresh and aged, each with its early view), 1,484 arcs each, worst 2.7 ps; LEF pins and obstructions checked; fails on its damaged copy | run r17, `make views`, scripts/check_abstract.py |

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

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst, R1 to R23), the reference model and its tests,
the RTL at P_MAX = 3 (the smallest setting at which every weight memory
serves, run r01), the self-checking testbench with mutants and coverage,
the constraints and generated grade set, the flow through detailed
placement, the clock tree with the gates at the leaves (run r17), and a
routed database that a clean checkout rebuilds (runs r13 and r15). Flow
stages rerun only when their inputs' content changes (flow/stamp.py). CI
takes 13 to 18 minutes from a clean clone.

The block is not signed off. Run r17 is the last whole sign-off run
(runs/r17_gates_at_leaves.rst): SIGNOFF OPEN, 28 checks passing. Open,
each with its figure in signoff/pending:

- Electrical at ss: 149 pins over the 0.75 ns slew limit on run r17's ECO
  database (worst 1.10 ns), placement buffers whose nets took antenna
  diodes after the ECO's last slew repair. Three attempts were recorded
  before this round (repair to 10% after the estimate, pin buffers for
  far read-data pins, repair to 35%). The back end now repairs antennas
  on the global routes, splits nets at 300 um, buffers untimed nets there
  and ends the ECO with repair rounds on fresh extractions (run r18,
  runs/r18_antennas_at_global_route.rst), which is the fourth attempt.
  Run r18's routed database, before the ECO, has 3 slew pins over at ss,
  all on the bypass_clk port net that the ECO buffers (run r17: 347), 112
  antenna nets (951) and 1,633 diodes from the global route, where run
  r17's ECO put in 11,998; its ECO's first antenna rounds added 262 and
  15 (run r17: 7,337, 2,144 and 952), and the stage then stopped with
  DPL-0033 (padding check on two predictor cells) before its repair
  rounds: eco.tcl had been edited while the session read it (run r18's
  record). In run r19 the first session's result has no pin over at
  any corner by sign-off's electrical item.
- Clock trunk report: 3,256 deviations on run r17's ECO database and
  2,518 on its routed database, met1 and met2 pieces of the router's pin
  access beside the pins (median 2.8 um) where the report allows 1.5 um.
  Attempts: the rule alone through the full route (runs r06, r11), every
  trunk net rerouted whole under the rule (run r12), met3 and met4 only
  for the trunk nets after the signal route (run r14's trial, 152
  deviations but 11,904 router violations), the tree with the gates at
  the leaves (run r17), and the trunk nets routed first, alone (run r18's
  trials on run r17's global route: with every layer open 2,496
  deviations; held to met3 and met4, none on the trunk-only route, but
  the signal route after it ran about thirty times slower and was
  stopped). Run r18, routed without the trunk-first step, has 2,584.
- The locked planned size (`cells = 72,000`) is twice the requirements'
  figure of about 36,000. It matches the flow's way of counting, which maps
  each full adder into several gates.
- Two mutants survive. One stops the limit-ready guard of the rate
  controller from holding the entry, which no input reaches: a line's
  decision lands 48 slots before the next line can start, whenever the
  coder returns its count (run test=count_delay holds every count past
  the next line's start, and killed the guard's other mutant). The lost
  reset of shadow_ny cannot show, since the core is closed after every
  reset until an apply loads the shadow.
- No release has been made. The clean-checkout `make signoff` of
  e006c2e (run r19, runs/r19_clean_checkout.rst) rebuilt the routed
  database in 2 h 36 min and ended the ECO's first session in 41 min,
  whose result sign-off finds clean on slack (42 of 42, setup +0.095 ns,
  hold +0.086 ns) and electrical (no pin over slew or capacitance at any
  corner); it then stopped in the first repair round with DRT-0206 on a
  trunk net, after that round read -1.26 ns and 95 slew pins from its own
  extraction of the same database (cause not yet found), so no final
  database, views or whole sign-off run came from it.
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
most 12 threads, and a run from a clean clone of commit 00b0860 took
18 min 31 s, with an empty HOME, beside a detailed route on 10 threads.

CI places the design in its own flow variant (build/flow/results/sky130hd/pqr/ci),
whose global placement is not routability-driven and whose scan flops keep
their drive strength, so that placement serves the checks only. The release
placement (`make place`, which `make backend` starts from) keeps every quality
setting.

Other targets: `make place` (the flow to detailed placement in build/flow),
`make function` (the function checks alone), `make layout` (clock tree,
routing and the ECO with its repair rounds in build/backend), `make backend` (the
layout and the hand-off views) and `make signoff`, which rebuilds every
result from a clean checkout and runs the whole sign-off run beside the
views and the project's own checks (reset and scan simulation, hold
matrix, aged reports, clock report, reset paths, trunk guides, the clock
trunk report on the routed and the final database, each with its bad
case). A stage runs again only when the content of its inputs changes.
Run r17's stages took 2 min for the floorplan, 42 min for placement,
8 min for the tree, 18 min for the global route, 45 min for the detailed
route, 1 h 17 min and 1 h 40 min for the ECO's two sessions and 68 min
for the whole sign-off run. Run r18's tree took 14 min and its global
route, with the long-net split and the antenna repair, about an hour
(runs/r18_antennas_at_global_route.rst). A database before the ECO can be
judged with `signoff run signoff/pqr.toml -D stage=base/5_route --only ...`,
and a back end in another work folder with `-D work=FOLDER`. CI from a
clean clone of 00b0860 with an empty HOME took 18 min 31 s beside a
detailed route; CI from a clean clone of b27307f with an empty HOME and
PATH holding only the system's directories (pytest then comes from
Debian's packages) took 15 min 12 s beside run r19's placement.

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
