Count return over several frames and reset branches: runs r32 to r34
===================================================================

Run r30's layout failed sign-off on one DRC marker and the reset-path
check, and run r31's ECO, which mended both, broke scan shift because the
reset branches of the output registers were rooted ahead of the
synchronizers' test-mode muxes. 3780be5 moved the roots to the muxes
without a run. Since then the rate controller changed again (review case
R28): a stripe keeps its place in the coder's word stream over up to
three ended frames, so a coder more than a frame late no longer has one
frame's counts used for the next. Runs r32 and r33 take run r30's routed
database through the ECO again, to judge 3780be5 and the branch sizing
that followed it. Run r34 is the layout of the present RTL from a clean
clone and the whole sign-off run.

Run r32
-------

Run r32 is ``make signoff`` at 3780be5 in run r30's build folder, so
that only the ECO and what follows it ran again (1 h 33 min at the
pinned thread counts, partly beside run r34's front end). Sign-off: 26 passed, DRC
clean (its only failure is the stale pending row of run r30's npc.2
marker, which 3780be5's pending file still held), setup +0.023 ns and
hold +0.086 ns, 151.31 mW, rtl open as in run r30. The scan shift
simulation passes on all ten chains (1,057 shifts), so the branches now
follow the test-mode mux. The reset-path check fails by a hair:

::

  u_rst_core     outputs                     16  setup           -0.017  hold     2.997
  FAIL (func): u_rst_core to outputs: setup slack -0.017 ns at scan_out[7]

The path (ss aged, SPEF, propagated clocks) runs from the second stage
through the mux (0.32 ns), a buf_2 that the repairs had put behind the
mux (0.45 ns), two more buffers (0.83 ns) and the buf_12 branch, which
drives twelve pins (0.73 ns), then the clear arc of
u_core/u_recon_fifo/pop_data[16] (1.12 ns), the last flop of chain 7,
and eight buffers of wire to the scan_out[7] pin (2.97 ns) against the
port's 5 ns budget.

Run r33
-------

272ccd0 sizes every buffer from a synchronizer's mux down to its branch
buffers to at least a buf_8, and the branch buffers to buf_16, after the
hold repair (five cells on run r30's database). Run r33 ran the ECO, the
views and the two own checks concerned in run r30's build folder with
those files (1 h 9 min):

=====================================  ===============  ===============
Figure                                 Run r33          Run r32
=====================================  ===============  ===============
u_rst_core to outputs, ss aged         +0.164 ns        -0.017 ns
u_rst_core clear pins, removal, ss     +0.372 ns        +0.605 ns
reset paths at ff fresh and aged       pass             pass
scan shift simulation                  10 chains pass   10 chains pass
ECO round 3: setup / hold (own view)   +0.023 / +0.009  not kept
=====================================  ===============  ===============

The sign-off run was not made on run r33's database, since run r34
rebuilds the layout for the changed RTL.

Run r34
-------

Run r34 is ``make layout`` from a fresh clone of 7b3e77a with an empty
build folder (started 05:10 at the pinned thread counts). A first start
at 140326d was stopped in placement: before repair the placed database
read -4.419 ns at u_rate_control/position_tag[5]/D, where the frame start
compared the line after a word (a 16-bit sum) with the frame's length.
7b3e77a decides every word and frame start on 5-bit compares of the tag
(see the commit), and the bench gives the same results on both.

Before the ECO stage started, its two files were brought to 272ccd0 (run
r33's branch sizing); nothing before the ECO reads them. Figures:

=====================================  ==================================
Stage                                  Run r34
=====================================  ==================================
placement, before / after repair       -4.238 / -1.196 ns (flow's view,
                                       clear arcs on; 306 endpoints)
placed, ss fresh, no clear arcs        -0.371 ns (u_rate_estimate r3_k)
placed reset paths, ss aged            pass, u_rst_core outputs +0.134 ns
clock tree, ss fresh, no clear arcs    -0.483 ns (u_core/frames[15])
global route overflow                  0
detailed route                         0 violations (23 min)
=====================================  ==================================

The ECO stopped in its clock balance::

  clock_balance: swaps on clk, lite_clk, late arrivals 4.729 to 5.349 ns, target 5.099 ns
  Error: eco.tcl, 125 invalid command name "NULL"

A session with the error's stack showed the cause in balance_swap: the
swap list keeps names without escapes, and findInst missed a bracketed
instance in the pass that undoes swaps past the latest register.
122cbe0 falls back to STA's instance there. The ECO was started again
at 09:08 with that file (``make -f flow/backend/Makefile do-eco``, since
the file is also an input of the clock-tree stage, whose result the
change cannot alter) and passed the clock balance; it was still in its
first session's antenna rounds when this record was written, so run r34
has no final database, no sign-off run and no own checks. The sign-off
figures of the present RTL are therefore open.

Not checked
-----------

- No whole sign-off run of the present RTL: run r34 stopped in the ECO,
  as above.
- Runs r32 and r33 are on run r30's layout, whose rate controller is the
  one before R28.
- The rtl item on run r34's synthesized netlist
  (``-D work=build/flow -D stage=base/1_synth``) fails as on run r30's:
  185 of 6,944 registers' next states reported as differing, 16 RTL
  registers without a partner.
