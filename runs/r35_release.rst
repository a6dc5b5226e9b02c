Status counters, test_mode and the reset synchronizers: runs r35 to r40
=====================================================================

``make signoff`` from a clean checkout of 0a30ab5 failed on three items
that no pending row covers:

- slew at ss in func and shift mode: 7 pins over, worst
  u_rst_core/_5_/B and u_rst_core/_3_/A at 0.7742 ns (limit 0.75 ns);
- setup at ss in func mode: -1.6105 ns from
  u_core/u_index_fifo/almost_full to u_core/frames[4], 26 of 15,595
  endpoints missing by 17.01 ns in all.

Both pins of the slew item are test_mode's loads in u_rst_core. Runs r35
to r40 find the causes, and the changes below mend them. Times are in ns,
at ss 100C 1.60 V with the aged grade (8% late cell derate on top of the
OCV), unless a line says otherwise.

Causes
------

Run r35 is ``make layout`` from a clean clone of 0a30ab5, stopped in the
placement's repair once its global placement was written. On that
database (placement parasitics, ideal clocks, clear arcs off):

- The frames path: almost_full's clock-to-output 1.09, advance (a nor2_8
  over the whole core) at 2.69, output_push and the frame-end tag at
  5.62, two buf_12 of wire to 6.56, then the 16-bit increment, in which
  synthesis had made the frame-end condition the carry-in, so the whole
  carry chain (15 stages, 4.3) lies behind the enable: 10.89 against
  11.44 before any wire or clock tree. SOF_ERRORS is built the same way
  from take, which also comes from advance.
- test_mode had no input buffer: it is held by case analysis in every
  mode, so the flow's port buffering passes over it, and repair_design
  buffers only nets that a cell drives. The port drove the six test-mode
  gates of the three synchronizers. The clock-tree stage moves u_rst_core
  to the centre of its clear pins (run r40: 0.8 mm from the pin), which
  lengthens that wire.

Changes
-------

- 6e097d6 (RTL): the cycle's framing errors and the frame's last output
  are registered, and SOF_ERRORS and FRAMES add them one clk cycle later
  (doc/interface.rst states it). make function on 6e097d6: lock, design,
  bench 17 of 17, coverage (lines 99.1%, branches 97.7%), mutants 29 of
  30 and 19 of 20, with the same two survivors as before. The reset
  simulation on the RTL passes (17,250 samples).
- ccfe8c0: test_mode takes a buf_8 beside the pin and one buf_4 beside
  each synchronizer's test-mode gates, before the placement's repair
  (flow/test_mode_buffers.tcl). b47f8d7 moves u_rst_core's buffer with
  the synchronizer in the clock-tree stage.
- e53b13d, a25153b, 1840ff3, 19f72d2 and e29fa7b: the synchronizers'
  gates and the nets between them are dont_touch through the placement's
  repairs, each gate inside the test-mode mux takes at least its 4x
  drive before it is held, the flags are cleared in the clock-tree stage,
  and no timing repair of the flow or the ECO clones a gate
  (SKIP_GATE_CLONING and -skip_gate_cloning).
- 9623879: registers behind output ports take reset branches of their
  own from the synchronizer's mux before the placement's repairs
  (flow/reset_output_branches.tcl); the ECO keeps them and sizes them
  with its own branches.

Runs
----

Run r36 is ``make signoff`` from a clean clone of ccfe8c0 (the RTL change
and the test_mode buffers). Its placement (same view as above): worst clk
setup +0.14 (u_rate_estimate/r3_k), no violation; placed reset-path
check passes (u_rst_core to the outputs +0.014); test_mode's slew at
u_rst_core's gates 0.056 ns. It was stopped in global route, since a CI
rehearsal of dd6a4f7 (the same placement inputs) failed the reset-path
check's bad case: make_bad_reset.tcl stopped with 'u_rst_core drives 3
nets outside itself, not one'. The placement's timing repair, which
times reset assertion through the clear arcs, had cloned u_rst_core's
last gate (clone20499) and buffered the net between two of its gates
(rebuffer20559); the ECO's branch search would have stopped on the clone
too.

Run r37 (e53b13d, gates and inner nets dont_touch) stopped in the
placement's repair with ODB-0373 on u_rst_core/_1_: the resizer clones a
dont_touch gate and connects the clone to the held net. A trial of that
repair on run r37's resized database with -skip_gate_cloning (one corner,
the flow's SDC, clear arcs on) finished with the synchronizers as
synthesized: -3.445 before and -0.579 after, on reset-assertion paths into
u_rate_control/owed, which no sign-off item judges.

Run r38 (a25153b, cloning off) placed the design, but the placed
reset-path check failed: u_rst_core to the outputs -0.041 at
s_prevline_tready. Run r39 (1840ff3, the gates inside the mux at 4x)
failed it by -0.177 at the same port: the clear still reached the
register through five buffers of the chain that repair_design builds
(2.5 of the 5.3 of the path).

Run r40 is ``make signoff`` from a clean clone of 9623879's content
(the output branches; the clone held them uncommitted until 9623879 and
e29fa7b were committed with the same files). Placement: the branches
took 8 clear pins off u_rst_core's tree, 7 off u_rst_lite's and 1 off
u_rst_bypass's; the placed reset-path check passes, u_rst_core to the
outputs +0.213. The clock-tree stage stopped twice, each time continued
in the same build folder from the placed database (the stamps kept every
stage before it): with RSZ-3006 in repair_design (a held gate's input
takes no buffer), mended at e29fa7b, and with ODB-0373 in the stage's
repair_timing (a pin swap onto a held net), mended at 19f72d2. The third
start, at b47f8d7's content, goes on from the clock tree. Its clock-tree
database (ss aged, placement parasitics, propagated clocks, clear arcs
off): setup -0.26 at u_rate_estimate/r3_k[0] (3 endpoints, TNS -0.59),
then +0.33 at u_rate_control/limit[15]; test_mode's slew at u_rst_core's
gates 0.116 ns. The global route's repair (the flow's view, clear arcs
on) read -1.06 at u_rate_estimate/r3_k[2] after its first 1,500
iterations. Global route: 0 overflow on every layer. Detailed route: 0
violations. ECO, first session (its own view: routed parasitics, ss aged,
clear arcs on): u_rst_core's output registers took two branches (7 and 8
pins; u_rst_lite's and u_rst_bypass's placement branches were kept),
the clock balance put in 173 pad stages, and setup read -0.986 after the
first repair (u_rate_estimate/r3_k[1], 420 endpoints with the
reset-assertion paths) and -0.865 after the hold repair and the second
setup repair (617 endpoints). The session then stopped in the branch
sizing (strengthen_branches, 1 h 24 min after the clock-tree start)::

  Error: eco.tcl, 140 eco: hold27212 (sky130_fd_sc_hd__dlygate4sd3_1)
  stands between u_rst_lite and u_rst_lite_output_branch_1

An earlier stage's hold repair, which does not hold the reset trees as the
ECO's does, put a delay cell between u_rst_lite's mux and the branch that
the placement made, and the walk from a branch to its synchronizer allows
only buffers. No final database, sign-off run, views or own check of run
r40 exists, and make signoff on the present head stops at the same place.

Not checked
-----------

- No final database of the present design: neither the setup miss nor
  the slew miss of 0a30ab5 is shown mended by sign-off.
- u_rate_estimate/r3_k misses by 0.26 at the clock tree and by 0.865 in
  the ECO's view, so the final database is expected to miss setup there.
  The path runs from the RATE read register through the threshold adder,
  14 compares and the count of those that pass, which synthesis builds
  as a chain of 4-bit adders. Since the passes form a thermometer code
  (j = 1 to k pass), k could be encoded from it directly; this is not
  done, and no RTL change was made for it.
- The placement's output branches of u_rst_lite and u_rst_bypass reach
  the ECO behind whatever the earlier stages' hold repairs put there; the
  ECO's branch sizing stops on a delay cell (above). Holding the root to
  branch nets in those repairs, or letting the walk pass a delay cell,
  is the open choice; neither was made. u_rst_core's placement branch
  goes in the clock-tree stage, which rebuilds that tree.

The rtl item of sign-off passes (7 of 7) on the synthesized netlists of
runs r37 and r40 and on run r40's placed database, where it had failed
on runs r30 and r34's synthesized netlists; the cause is not known.
