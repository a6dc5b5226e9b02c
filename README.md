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

![Final layout, run r46](doc/images/pqr_r46_routed.png)

Final layout of run r46 (2.92 x 1.96 mm, drawn from its GDS by
scripts/layout_gds_picture.py); drawn from run r48's GDS, the picture is
the same file byte for byte, and run r44's is doc/images/pqr_r44_routed.png: PREV,
WEIGHT0 and WEIGHT1 west, LEFT, WEIGHT2 and WEIGHT3 east, RATE south, the
logic in the central region and the bypass bus crossing the corridor
between the SRAM columns. Release 1.0's layout (run r21) is
doc/images/pqr_routed.png, and by unit doc/images/pqr_r21_final_units.png.

**The present design is signed off by the sign-off command (run r48,
runs/r47_views_fold.rst).** `make signoff` of eb9e22f gives SIGNOFF
PASS with 28 items passing (not applicable: lock, frozen, rebuilt,
levels, faults, record), the hand-off views with their check, and 13 of
the project's 14 own checks; the clock trunk report fails on the final
database, as its pending row says. Run r48 is `make signoff` in a copy
of the build folder of a clean `make signoff` of 39b3ea2, which had
stopped in `make views` as run r46 had; every stage before the ECO was
kept by its content stamps, since its inputs are those of eb9e22f, and
the ECO, the whole sign-off run, the views and the own checks ran at
eb9e22f. Run r47, `make layout` from a clean clone of 0a3ec63 and then
`make signoff` at 1ab68ed in the same folder, gives the same final DEF
byte for byte and SIGNOFF PASS with the same recorded figures. The
figures below are run r48's unless a row names another run.

**Release 1.0 is built from commit f923be2 and signed off** (run r21,
runs/r21_release.rst: SIGNOFF PASS, 28 checks), with the rate-controller
faults R24, R25 and R27 and an untimed scan_en. Its hand-off views are
what doc/integration.rst describes, apart from the scan_en paragraph and
the fold of the derates.

## Targets and results

Figures come from run r48 (runs/r47_views_fold.rst): the present RTL
synthesized, placed, clock-tree built and routed from a clean checkout of
39b3ea2 (the inputs of eb9e22f for those stages), taken through the ECO
at eb9e22f, and judged by the
whole sign-off run on the final database and by the project's own
scripts on it. Rows that name run r21 (runs/r21_release.rst) give
release 1.0's figures where run r48 has none of its own.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle, any P | 1000 samples per 1000 cycles | run r48, sign-off (bench) |
| Core clock, setup at ss 1.60 V 100 C, aged | 80 MHz (12.5 ns), 375 ps setup uncertainty | every setup item passes in both modes at every corner: func at ss +0.139 ns (close_stripe to the rate controller's d1_sum[12]), shift +14.235 ns | run r48, sign-off (slack) |
| Hold at ss and ff, fresh and aged, 50 ps uncertainty | >= 0 | every hold item passes, worst +0.082 ns (ff, l4_base to l5_base), removal at ff +0.178 ns; hold matrix ss +0.474 / +0.267, ff +0.082 / +0.050 ns (fresh / aged), 0 failing | run r48, sign-off and scripts/hold_matrix.tcl |
| Clean aged setup and hold reports | every corner, mode and age clean | all twelve reports clean: func at ss +0.830 / +0.139 ns setup, shift +15.217 / +14.238 ns, hold at ff +0.082 / +0.050 ns (fresh / aged) | run r48, scripts/aged_reports.tcl |
| AXI4-Lite clock, bypass clock | 40 MHz synchronous to clk; 62.5 MHz asynchronous | lite_clk timed as synchronous, bypass_clk joins neither (crossings check passes) | run r48, sign-off |
| Modes, scan and clock gating | func and shift at 20 MHz; full scan; clock gating | both modes timed, shift mode with scan_en as a clk input (25 ns of the 50 ns period); 10 chains of 7,052 flops flush in the scan simulation of the final netlist | run r48, sign-off and tests/scan |
| Port budgets | samples 5.0, previous line 6.8, count 5.6, indices 5.0, reconstructed 6.8, AXI4-Lite 12.5, bypass 7.2 ns | constrained as specified in constraints/func.sdc (sdc and constrained checks pass); port skew at ss 0.156 ns (clk), 0.143 ns (lite_clk), 0.022 ns (bypass_clk) | run r48, sign-off |
| Maximum transition | 0.75 ns data, 0.40 ns clock | data: no pin over slew or capacitance at ss, tt or ff (electrical 19 of 19); clock: 0 of 12,012 clock pins over 0.40 ns at ss, tt and ff in both modes, worst clkbuf_leaf_5_bypass_clk/A 0.3468 ns at ss (0.2196 tt, 0.1591 ff), which sign-off's electrical item does not judge; run r44's layout had 19 over (runs/r45_clock_slew.rst) | run r48, sign-off (electrical) and scripts/clock_slew.tcl |
| Clock trunks on met3/met4 at twice minimum width | every clock net above the leaf buffers; a report that fails on any deviation | fails: 2,810 deviations on 773 trunk nets of the final database, met1 and met2 pieces beside the pins; 0 on the routed database (663 trunk nets); the report fails on its bad case, as it must | run r48, scripts/clock_trunks.py and scripts/trunk_guides.py |
| Outline | 3:2 at 45% starting utilization, fixed at RTL freeze | 2,916.4 x 1,958.4 um = 5,711,478 um2; die_area goal passes | run r48, sign-off |
| Pin edges | samples, previous line, AXI4-Lite north; coder, count, reconstructed south; bypass in west, out east | the final database's pin table (doc/pin_table_final.txt) equals flow/pin_table.txt | run r21, flow/pin_order.py |
| Layers | signals met1 to met4, power met4 and met5 | signals on met1 to met4, power on met4 and met5; the routing check passes | run r48, sign-off (routing) |
| Static IR drop | 3% per rail, 6 mW per SRAM | 0.382% on VDD (6.88 mV) and 0.379% on VSS at 152.1 mW (tt, workload activity; SRAMs at 6 mW each) | run r48, sign-off (ir, power) |
| Cells | about 36,000 (locked planned size 72,000) | 39,091 by stock mapping (r01); 88,494 cells in the flow's netlist; 84,247 in the final netlist, buffers and ties aside | runs r48 and r01 |
| Clock skew (clk), plan | 0.5 ns at ss | passes: 0.404 ns at ss (4.370 to 4.774 ns, mean 4.546), 0.160 ns at ff (mean 1.607) | run r48, scripts/clock_report.tcl |
| Clock pin slew, sign-off | 150 ps at tt | passes: 140.9 ps | run r48, sign-off (clocks) |
| Reset | no control output unknown after reset; clear paths timed | reset simulation on the RTL and the final netlist passes (17,250 samples each); clear paths pass at ss aged and ff fresh and aged, u_rst_core to the outputs +0.526 ns at ss aged | run r48, tests/reset, scripts/check_reset_paths.tcl |
| Routing, antennas, DRC, LVS | clean | routing 6 of 6, antennas, LVS 10 of 10 and DRC 3 of 3 (no marker) pass | run r48, sign-off |
| Testbench, mutants, coverage | every run; 85% of 30 and 70% of 20 mutants; 90% lines and branches | 17 of 17 bench items; mutants 28 of 30 and 19 of 20; lines 99.75%, branches 98.89% | run r48, sign-off (bench, mutants, coverage) |
| Equivalence, RTL match | proved | equiv 6 of 6; rtl 7 of 7 | run r48, sign-off |
| Hand-off abstracts | within 20 ps of the block | passes: 10 Liberty views (ss aged and fresh, tt, ff fresh and aged, each with its early view), 1,484 arcs each, worst 7.6 ps (ss fresh); LEF pins and obstructions checked; fails on its damaged copy. The fold of the derates into the views: 0 of 827,168 arcs off by more than 0.1 ps in each view and early view (worst 0.0107 ps); the fold check fails on its bad case | run r48, `make views`, scripts/check_abstract.py, scripts/fold_arcs.tcl |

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

Since then the rate controller has changed four times: at e283cf8 for review
cases R24 and R25 (bench tests count_frames and missing_clear), at
8463c52 for R27 (late_coder and late_last_lines), at 140326d and
7b3e77a for R28 (lagging_frames, lagging_frames_ny5 and lagging_drops),
and at 66435d7 for R29 and R30 (lagged_current, lagged_three_current,
stray_tag and stray_tag_late), each shown by tests that fail on the RTL
before the change. Changes for timing reports: the core's SOF_ERRORS and
FRAMES add registered events (6e097d6), the code parameter k is encoded
from its 14 tests, each against a bound from G alone (755bebc, 435b158,
proved equal to the count of passes by a SAT miter), each stripe counts
its own closes (737a097), the count word and the close registers take an
enable on clk instead of a clock gate, and COUNT_DROPS adds a registered
drop one clk cycle later (8763243, 5855801). The outline stays the one
fixed at RTL freeze.

## Status

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst, R1 to R31), the reference model and its
tests, the RTL at P_MAX = 3 (the smallest setting at which every weight
memory serves, run r01), the self-checking testbench with mutants and
coverage, the constraints and generated grade set, and the whole back
end from a clean checkout to a final database with the whole sign-off
run beside the views and own checks. Run r48 took 93 min from the placed
database on (the ECO 37 min; then the sign-off run 34 min beside the
views, 17 min, and the own checks, 33 min). Flow stages rerun only when
their inputs' content changes (flow/stamp.py).

The present design (run r48, eb9e22f) and release 1.0 (run r21, f923be2)
are signed off by sign-off. Open or listed, with reasons:

- Clock trunk report (own check, listed in signoff/pending): fails on
  the final database (2,810 deviations on 773 trunk nets in run r48;
  2,754 on 642 in run r44, 3,459 in run r21), met1 and met2 pieces of the
  router's pin access beside the pins where the report allows 1.5 um.
  Seven attempts, each in the pending row and review row R23. The routed
  database meets the report (0 on 663 trunk nets in run r48): the trunk
  nets are routed alone on met3 and met4 and then held as FIXED wires
  while every other net routes. The ECO still routes every trunk net
  whole again, since many trunk nets have new or changed pins after its
  repairs. An ECO that keeps the held wires and routes its own trunk nets
  on met3 and met4 is the work left.
- Setup at ss aged has +0.139 ns left on the final database in sign-off
  and in the aged reports (close_stripe through the six-way bias
  selection to d1_sum); the ECO's own view, with the clear arcs off, read
  +0.065 ns. The paths from the SRAM capture registers also run near
  zero through the flow, since those registers stand at the SRAMs'
  read-data pins and their gated clock branches arrive later than most.
- The release bars (`signoff run signoff/pqr.toml --release`) on run
  r21's final database give SIGNOFF PASS, 29 passed (runs/r21_release.rst,
  Release bars); they were not run on run r48's. Sign-off's notes that
  stand: the SRAMs are black boxes to LVS and DRC with typical-only
  timing and power.
- doc/integration.rst gives release 1.0's clock arrivals, slacks and
  abstract figures (run r21); the present design's views were built and
  checked in run r48, whose figures are in the table above.
- The locked planned size (`cells = 72,000`) is twice the requirements'
  figure of about 36,000. It matches the flow's way of counting, which maps
  each full adder into several gates.
- Mutants on the present RTL (run r48's sign-off): 28 of 30 and 19 of 20
  caught. Survivors: the limit-ready guard of the core (limit_ok), which
  no input reaches, since a line's decision lands 48 slots before the
  next line can start; the rate controller's hold of its frame line count
  at 65535, which Ny (at most 65535) never reaches; and stripe 3's close
  count without its reset, which no input reaches, since every frame
  start clears the count before a word can be placed and words are
  dropped while the block is closed. Untested count-return case: an owed
  tag of 0 or 31 with the last line's word lost (plan, Count return,
  states what happens).
- The ECO's repair rounds judge slack without the clear arcs and hold
  the SRAMs' address and mask pins to the SDC's 0.75 ns, as sign-off
  does. The flow's own repairs time reset assertion through the clear
  arcs into registers of the same clock, which neither sign-off nor the
  reset-path check judges; in runs r41 and r46 the global route's repair
  spent over an hour on such paths. The hold repairs of the clock-tree
  stage, the global route and the ECO hold the reset trees
  (flow/backend/reset_trees.tcl), so a removal miss on a clear pin is
  mended by a delay step on that pin alone.
- No ECO script or metal patch is out of the build: every ECO step is a
  general repair that runs on each layout, and the flow has no patch for
  one layout. Steps that found nothing to do on run r48 (the dont-use
  swap, the output buffers at the pins) stay in, as guards.
- The level is flat, so there is no flat-timing script across levels.

## Known issues

Misses of the kit's rules or the project's limits that sign-off does not
show, by the names of sign-off's items: none on run r48.

- pqr:electrical:slew/func/ss_100C_1v60 and
  pqr:electrical:slew/shift/ss_100C_1v60 (clock pins over the SDC's
  0.40 ns clock-path limit, `set_max_transition -clock_path`), which
  sign-off's electrical item passes: the own check scripts/clock_slew.tcl
  (`make clock-slew`, one of the own checks of `make signoff`) finds 0 of
  12,012 clock pins over on run r48's final database (worst 0.3468 ns at
  ss, clkbuf_leaf_5_bypass_clk/A; tt 0.2196, ff 0.1591), and fails on its
  bad case. On run r44's layout 19 were over (worst clock_tree_clk_112/A
  0.4502 ns; runs/r45_clock_slew.rst); the tree built since e17d885 keeps
  each net within 0.30 ns of Liberty slew at ss.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the model's tests and checks the generated cases and grade set for
drift. Then `signoff` judges the lock, design, bench, coverage and mutants
while the flow takes the design through detailed placement. The placed design
is held to the floorplan and scan targets, its reset clear paths are timed
(scripts/check_reset_paths.tcl), each of these checks is shown failing on its
bad case, and `signoff run --early` runs on the placed database. CI runs at
most 12 threads. A rehearsal from a clean clone of 4baa3f0, with an empty
HOME and only the system's directories on PATH, passed in 44 min 40 s
beside run r47's detailed route and ECO (eb9e22f: 39 min 52 s beside its
global route; 59e030b: 22 min 25 s on an otherwise idle machine).

CI places the design as the layout does (`make place`, the base variant at
NUM_CORES 8), so the placed checks judge the placement that the back end
starts from.

Other targets: `make place` (the flow to detailed placement in build/flow),
`make function` (the function checks alone), `make layout` (clock tree,
routing and the ECO with its repair rounds in build/backend), `make backend` (the
layout and the hand-off views) and `make signoff`, which rebuilds every
result from a clean checkout and runs the whole sign-off run beside the
views and the project's own checks (reset and scan simulation, hold
matrix, aged reports, clock report, clock-path slew, the views' folded
derates arc by arc, reset paths, trunk guides, the clock trunk report on
the routed and the final database, each with its bad case). A stage runs again only when the content of its inputs changes.
The detailed route runs in two sessions: the clock trunk nets alone on
met3 and met4, then every other net with the trunk wires held (FIXED,
and shadowed at their true width by a special net), after which the
trunk wires must come back shape for shape (flow/backend/Makefile,
do-route; run r23). In run r47, from a clean clone, synthesis and
placement took 37 min, the clock tree 15 min and the global route
135 min, most of it in the repair of clear-arc paths; the detailed route
takes about 30 min; in run r48 the ECO with its rounds and the GDS took
37 min and the whole sign-off run beside the views and own checks 51 min.
A database before the ECO can be judged with `signoff run
signoff/pqr.toml -D stage=base/5_route --only ...`, and a back end in
another work folder with `-D work=FOLDER`.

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
