Count-return place faults and the setup of the rate paths: runs r41 to r44
==========================================================================

Two faults of the rate controller's place logic were found after run r40
(doc/design_review.rst, R29 and R30), and run r40's layout had stopped in
the ECO on a hold delay cell in a reset branch, with setup expected to miss
at u_rate_estimate/r3_k. Runs r41 to r44 take the repairs through the
layout. Times are in ns, at ss 100C 1.60 V with the aged grade, unless a
line says otherwise. Clock-tree figures are read on the stage's database
with placement parasitics, propagated clocks and the clear arcs off.

Changes
-------

- 66435d7 (RTL): a word is tried against the oldest lagged frame, then
  each later lagged frame from its line 0, then the frame being closed
  (R29). A word that fits no closed line of the frame being closed leaves
  a stripe of lag 0 where it was, and a lagged stripe at that frame's
  line 0 (R30). ac3edc7 adds the rule to the plan, Count return.
- 38b950f, 6d8ef5b, d98bac7 (bench): lagged_current,
  lagged_three_current, stray_tag and stray_tag_late fail on the RTL
  before 66435d7 and pass after it; lagged_second, lagged_duplicate and
  four tests of the second and third lagged frames' words kill the
  mutants that the new logic let survive and reach its last uncovered
  branches.
- 755bebc, 435b158 (RTL): the code parameter k is encoded from the
  thermometer of the 14 tests, and each test compares A with a bound
  from G alone, so neither a count of passes nor the 23-bit sum
  A + floor(49G/128) lies on the path from the RATE read. A yosys SAT
  miter proves k equal to the count of passes for every G and every A
  below 2^22 (a copy with one term changed fails it).
- 737a097, 8763243, 5855801 (RTL): each stripe counts its own closes; the
  count word and the close registers take an enable on clk instead of a
  clock gate; COUNT_DROPS adds a registered drop one clk cycle later.
- f10adce (flow): the clock-tree and global-route stages repair setup,
  then hold with the reset trees held, as the ECO does
  (flow/backend/reset_trees.tcl).
- fdc71da (flow): the bypass reset synchronizer is placed FIRM beside the
  stage 1 column, at the pin's height.

Runs
----

Run r41 is ``make signoff`` from a clean clone of f10adce (place logic,
k encoding, hold with the trees held). Placement (ideal clocks): worst
clk setup +0.93 at u_rate_control/lag[6], from frame_lines through the
stripe's close count (a 16-bit increment and decrement) to the lag; placed
reset-path check passes (u_rst_core to the outputs +0.306). Its clock-tree
stage repaired hold with 111 reset tree nets held. Clock-tree database:
-0.29 at u_rate_estimate/r3_k[0] (3 endpoints, TNS -0.59), launched by
the RATE capture register 0.9 later than r3_k's clock (5.05 against
4.15) with 1.5 of wire at each end; count_drops +0.01, owed +0.14 and lag
+0.26, each launched by the count word behind its clock gate, whose
branch came 0.83 after the capture flops'. The global route's repair
stood at -1.38 in the flow's view (clear arcs on) after an hour, and the
run was stopped once run r44 had started. Run r42 (737a097, each stripe
counting its closes) was stopped in its placement for the next RTL
change.

Run r43 is ``make signoff`` from a clean clone of 8763243 (bound
compares, word register on clk, drops a cycle late). Placement: worst
clk +1.73 (u_rate_control/d1_sum), r3_k +1.81, placed reset-path check
+0.045. Clock-tree database: d1_sum[18] -0.61, launched by close_stripe
behind its clock gate (5.16 against 4.24), r3_k[1] -0.43, and
bypass_rst_n to u_rst_bypass's first stage -1.18 under its 5 ns
set_max_delay (5.72). The placer had left the bypass synchronizer at
(1,265, 1,477) um, 1.27 mm east of the pin, and the pin's wire ran to a
buffer at x 2,140 um and back; the clock-tree stage's 300 um split made
that 17 buffers. The run was stopped in its global route.

Run r44 is ``make signoff`` from a clean clone of fdc71da (close
registers on clk, bypass synchronizer FIRM beside the stage 1 column).
Its first clock-tree start stopped in the scan stitch ('no second stage
for u_rst_core/second_stage': the placement had left the synchronizer's
two stages on either side of a chain strip's boundary), mended at
7192d43, and the clone then went on from the clock tree at 7192d43's
content, which also holds 1c6e3a8 (the bypass input's detour buffers
removed before the long-net split). Placement and the stages before it
are those of fdc71da, whose placement inputs equal 7192d43's.

- Placement (ideal clocks): worst clk +0.70 (u_rate_estimate/rate_write);
  bypass_rst_n 3.44 to the first stage, still through a buffer at
  x 1,955 um; placed reset-path check +0.258.
- Clock tree: 7 detour buffers removed; WNS -0.09 (recon FIFO from
  m_recon_tready, r3_k[0] -0.08), TNS -0.54; bypass_rst_n +3.53 under
  its 5 ns; test_mode's slew at u_rst_core's gates 0.122 ns; hold
  repaired with 86 reset tree nets held.
- Global route: 0 overflow. Detailed route: 0 violations (20 min).
- ECO: the branch sizing got through ('11 buffers on the reset branches
  sized up'); 4 clear pins took a delay step of their own; round 2 read
  setup +0.031, hold +0.032, clock spread 0.483, nothing to repair.
- Whole sign-off run (124 min 41 s for make signoff from the clock tree):
  SIGNOFF OPEN, 27 passed, open: rtl (pending rows pqr:rtl:registers and
  pqr:rtl:macros, 'tool:'). Setup at ss func +0.0646 (close_stripe to
  d1_sum[12]), hold +0.081 (ff removal), shift setup +14.318; slack 42 of
  42, electrical 19 of 19, DRC 3 of 3 (0), LVS 10 of 10, IR 0.378% at
  151.18 mW, clock skew 0.444, bench 17 of 17, lines 99.75%, branches
  98.89%, mutants 28 of 30 and 19 of 20.
- Own checks 11 of 12: reset and scan simulations, hold matrix, aged
  reports, clock report, reset paths (u_rst_core to the outputs +0.347 at
  ss aged), bad cases and trunk guides pass; the clock trunk report fails
  on the final database, 2,754 deviations on 642 trunk nets (0 on the
  routed database), as the pending row says.

The rtl item on run r44's synthesized netlist gives the same verdict as
on the final one: 176 of 7,028 registers differ, 16 RTL registers without
a partner, all in predictor code that did not change.

======================  ===========  ===========  ===========  ===========
Run                     r40 (CTS)    r41 (CTS)    r43 (CTS)    r44 (final)
======================  ===========  ===========  ===========  ===========
Worst setup, ss aged    -0.26        -0.29        -1.18        +0.065
r3_k                    -0.26        -0.29        -0.43        met
bypass_rst_n (5 ns)     n/a          +0.12        -1.18        met
Final database          none         none         none         yes
======================  ===========  ===========  ===========  ===========

Not checked
-----------

- The rtl item fails on run r44's synthesized and final netlists alike;
  its verdict is listed as a fault of the command, and equiv and gatesim
  stand in. No own check proves the synthesized netlist against the RTL.
- The clock trunk report fails on the final database (pending row).
- Three mutants survive: limit_ok and the frame line count's hold at
  65535, as before, and stripe 3's close count without its reset, which
  no input reaches, since every frame start clears the count before a
  word can be placed (words are dropped while the block is closed).
- Setup at ss aged is +0.065 ns; the worst paths are the rate
  controller's bias selection and the rate estimate's RATE paths.
- The flow's repairs still time reset assertion through the clear arcs;
  the global route's repair in run r41 spent over an hour there.
