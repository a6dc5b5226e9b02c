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

![Routed layout, run r12](doc/images/pqr_routed.png)

Routed layout of run r12 (2.92 x 1.96 mm): PREV, WEIGHT0 and WEIGHT1 west,
LEFT, WEIGHT2 and WEIGHT3 east, RATE south, the logic in the central region
and the bypass bus crossing the corridor between the SRAM columns. The placed
floorplan by unit is in doc/images/pqr_placed.png.

**The block is not signed off.** The last whole `signoff run --record`
(run r12, on the ECO'd database of the frozen RTL, commit e3df86a's flow)
gave SIGNOFF FAIL with 23 checks passing (DRC and LVS clean); what failed
is listed below and in signoff/pending.

## Targets and results

Figures come from the run that each row names (runs/). The routed rows come
from run r12: run r11's detailed-routed database of the frozen RTL
(88c9734) through the two-session ECO of commit e3df86a, judged by the
whole `signoff run --record` (runs/signoff.csv) and the project's own
scripts on the ECO's database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle, any P | 1000 samples per 1000 cycles | bench run test=workload, `make function` on 88c9734 |
| Core clock, setup at ss 1.60 V 100 C, aged | 80 MHz (12.5 ns), 375 ps setup uncertainty | -0.047 ns on one endpoint at ss in func mode (m_recon_tready to u_core/m_recon_tvalid); every other setup item passes in both modes at every corner (run r11: +0.237 ns) | run r12, sign-off (slack) |
| Hold at ss and ff, fresh and aged, 50 ps uncertainty | >= 0 | hold items pass in both modes at every corner; hold matrix ss +0.347 / +0.074, ff +0.099 / +0.032 ns (fresh / aged) | run r12, sign-off and scripts/hold_matrix.tcl |
| Clean aged setup and hold reports | every corner, mode and age clean | fails on one report: ss func aged setup -0.043 ns (u_core/m_recon_tvalid); the other eleven are clean (summary in runs/r12_eco_rework.rst) | run r12, scripts/aged_reports.tcl |
| AXI4-Lite clock, bypass clock | 40 MHz synchronous to clk; 62.5 MHz asynchronous | lite_clk timed as synchronous, bypass_clk joins neither (crossings check passes) | run r12, sign-off |
| Modes, scan and clock gating | func and shift at 20 MHz; full scan; clock gating | both modes timed; 10 chains flushed on the final netlist; 77 clock gates | run r12, tests/scan |
| Port budgets | samples 5.0, previous line 6.8, count 5.6, indices 5.0, reconstructed 6.8, AXI4-Lite 12.5, bypass 7.2 ns | constrained as specified in constraints/func.sdc (sdc and constrained checks pass); port skew on clk fails on one register, 0.651 ns against 0.5 ns | run r12, sign-off |
| Maximum transition | 0.75 ns data, 0.40 ns clock | 557 pins over their slew limit at ss (worst 3.66 ns, at antenna diodes on long data nets) and 17 over capacitance | run r12, sign-off (electrical) |
| Clock trunks on met3/met4 at twice minimum width | every clock net above the leaf buffers; a report that fails on any deviation | fails: 3,661 deviations (5,601 on run r11's ECO database); it also fails on its bad case, as it must | run r12, scripts/clock_trunks.py |
| Outline | 3:2 at 45% starting utilization, fixed at RTL freeze | 2,916.4 x 1,958.4 um = 5,711,478 um2; die_area goal passes | run r12, sign-off |
| Pin edges | samples, previous line, AXI4-Lite north; coder, count, reconstructed south; bypass in west, out east | held by the floorplan check to flow/pin_table.txt | CI, placed checks |
| Layers | signals met1 to met4, power met4 and met5 | signals on met1 to met4, power on met4 and met5; the routing check passes | run r12, sign-off (routing) |
| Static IR drop | 3% per rail, 6 mW per SRAM | not computed on run r12 (the power run stops on the pin-buffer names); 0.42% on VDD at 161 mW in run r07 | run r12, sign-off (ir) |
| Cells | about 36,000 (locked planned size 72,000) | 39,091 by stock mapping (r01); 82,404 cells in the flow's netlist | runs r01, r08 |
| Clock skew (clk), plan | 0.5 ns at ss | 1.410 ns at ss (6.78 to 8.19 ns), 0.465 ns at ff; run r11 had 0.447 and 0.156 ns before the ECO split its leaf nets | run r12, scripts/clock_report.tcl |
| Clock pin slew, sign-off | 150 ps at tt | 205 ps on 4 of 6,754 clock pins (430 ps on 43 in run r11) | run r12, sign-off (clocks) |
| Reset | no control output unknown after reset; clear paths timed | reset simulation on the final netlist passes (17,250 samples); clear paths: u_rst_lite to the clk registers misses by 0.006 ns (-0.563 in run r11), core clears pass | run r12, tests/reset, scripts/check_reset_paths.tcl |
| Routing, antennas, DRC, LVS | clean | routing 6 of 6, antennas, DRC 3 of 3 and LVS 10 of 10 pass | run r12, sign-off |
| Testbench, mutants, coverage | every run; 85% of 30 and 70% of 20 mutants; 90% lines and branches | 11 of 11 runs, 16 of 16 items; mutants 27 of 30 and 20 of 20; lines 99.7%, branches 98.7% | `make function` on 88c9734 (run r08) |
| Equivalence, RTL match | proved | equiv 6 of 6, rtl 7 of 7 | run r12, sign-off |
| Hand-off abstracts | within 20 ps of the block | fails: 150.6 ps late at ss aged on bypass_out_data[9], whose nets read partial parasitics (run r11: 26 ps) | run r12, scripts/check_abstract.py |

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
table (doc/design_review.rst, R1 to R17), the reference model and its tests,
the RTL at P_MAX = 3 (the smallest setting at which every weight memory
serves, run r01), the self-checking testbench with mutants and coverage,
the constraints and generated grade set, the flow through detailed
placement, a balanced clock tree (run r11), and a routed database that a
clean checkout rebuilds byte for byte (run r13, 2 h 17 min to the detailed
route). Flow stages rerun only when their inputs' content changes
(flow/stamp.py). CI takes 17 minutes from a clean clone.

The block is not signed off. Run r12's whole sign-off run is the current
record (runs/r12_eco_rework.rst, runs/signoff.csv). Against run r11 it
closes the grid, placement (taps), antenna, DRC and LVS checks, and brings
clock pin slew from 43 pins at 430 ps to 4 pins at 205 ps and data slew
from 1,025 to 557 pins at ss. Open, each with its figure in signoff/pending:

- Setup at ss in func mode misses by 0.047 ns on one endpoint,
  m_recon_tready to u_core/m_recon_tvalid, after the ECO's last reroute.
- Port skew on clk: u_core/l7_address[0] arrives 0.651 ns after the mean
  (limit 0.5 ns), and clk's skew at ss grew from 0.447 ns to 1.410 ns:
  the ECO's leaf split hangs each copy of a leaf buffer on a long wire from
  the parent net, which it did not weigh. scripts/clock_report.tcl reports
  the skew but does not hold it to the plan's 0.5 ns, so it still prints
  PASS; that is a gap in the script.
- Parasitics, power and IR: the ECO named the bypass outputs' pin buffers
  after their ports (`bypass_out_data[81]_pin_buffer...`), a bracket inside
  an instance name does not survive the SPEF round trip, and 256 nets read
  without parasitics; sign-off's power and IR runs stop on it and the
  abstract comparison fails by 150.6 ps. A bracket-free name and a rerun of
  the ECO are the fix.
- Electrical: 557 slew pins at ss (worst 3.66 ns, on antenna diodes of long
  nets) and 17 capacitance pins; clock pin slew 4 pins at tt.
- Clock trunk report: 3,661 deviations; the pad-chain links within one
  global-route cell and the jogs beside the pins remain.
- Reset paths: u_rst_lite to the clk registers misses setup by 0.006 ns
  (u_core/close_position[10]); the core clears pass.
- Aged reports: one of twelve is not clean (the setup miss above, -0.043 ns
  there).
- The locked planned size (`cells = 72,000`) is twice the requirements'
  figure of about 36,000. It matches the flow's way of counting, which maps
  each full adder into several gates.
- Two mutants survive in the limit-ready guard of the rate controller, which
  no input reaches because a line's decision always lands 48 slots before the
  next line starts. A third, the lost reset of shadow_ny, cannot show: the
  core is closed after every reset until an apply loads the shadow.
- The repair before the clock tree (flow/backend/pre_cts.tcl) runs
  repair_design without the platform's dont-use list. The ECO swaps the one
  cell it placed (a probec_p_8); the next full run should apply the list
  there.
- No release has been made: no clean-checkout `make signoff` has run to its
  end (run r13 stopped at the ECO), and the block is not signed off.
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
most 12 threads, and a run from a clean clone of commit 3350961 took 17
minutes.

CI places the design in its own flow variant (build/flow/results/sky130hd/pqr/ci),
whose global placement is not routability-driven and whose scan flops keep
their drive strength, so that placement serves the checks only. The release
placement (`make place`, which `make backend` starts from) keeps every quality
setting.

Other targets: `make place` (the flow to detailed placement in build/flow),
`make function` (the function checks alone), `make backend` (clock tree,
routing, the two-session ECO and the hand-off views in build/backend) and
`make signoff`, which rebuilds every result from a clean checkout and runs
the whole sign-off run and the project's own checks (reset and scan
simulation, hold matrix, aged reports, clock report, reset paths, clock
trunk report, each with its bad case). A stage runs again only when the
content of its inputs changes. From an empty build folder `make signoff`
takes about six hours (run r13 reached the routed database in 2 h 17 min;
the ECO took 3 h 47 min in run r12 on a busy machine (two sessions of
2 h 5 min and 1 h 37 min with an extraction between), and the whole sign-off
run about an hour).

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
