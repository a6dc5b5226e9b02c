Integration notes
=================

These notes are for the chip top that instantiates ``pqr``. The function and
the register map are in the plan and the interface document.

Clocks
------

==========  =======  =====================================================
Clock       Period   What the top must provide
==========  =======  =====================================================
clk         12.5 ns  core clock
lite_clk    25 ns    clk divided by two at the chip's clock controller,
                     rising edges aligned with clk at the block pins; the
                     block times lite_clk to clk paths as synchronous, so
                     the top must balance the two to the block pins
bypass_clk  16 ns    the downlink formatter's clock, asynchronous; no path
                     inside the block joins it to the other two
==========  =======  =====================================================

In scan shift all three clocks run at 20 MHz with test_mode high. Chains 0
to 7 shift on clk, chain 8 on lite_clk and chain 9 on bypass_clk. scan_en
reaches every scan flop and clock gate through a buffer tree, and the shift
mode times it as a clk input with 25 ns of the 50 ns period, which also
covers the change between shift and capture. The functional mode holds it
at 0. In run r30 the tree meets that budget with 14.8 ns to spare at ss
aged. Release 1.0's layout (run r21) has no such tree and was not timed
for scan_en; a top that uses release 1.0's views must bring scan_en to the
block pin early enough for its own shift timing.

Inside the block every register of clk and lite_clk is balanced to the
latest branch of the two trees (plan, Clock tree), so the top sees one
insertion delay per clock and corner. The top must deliver clk and lite_clk
to the block pins with their rising edges aligned, and balance its own
registers that talk to the block's ports to the insertion delay below.

==========  ==================  ==================  =====================
Clock       ss 100C aged        ff -40C fresh       Spread of registers
==========  ==================  ==================  =====================
clk         4.46 ns             1.57 ns             0.45 ns ss, 0.17 ff
lite_clk    4.42 ns             1.54 ns             0.19 ns ss, 0.12 ff
bypass_clk  2.96 ns             1.08 ns             0.15 ns ss, 0.05 ff
==========  ==================  ==================  =====================

These are mean arrivals at the registers, midway between early and late,
on the final database of run r21 (the release run) with extracted
parasitics (scripts/clock_report.tcl). clk and lite_clk together spread
0.446 ns at ss, within the plan's 0.5 ns. At tt the mean arrivals are
2.38 ns (clk), 2.32 ns (lite_clk) and 1.62 ns (bypass_clk), and the
register clock pin slew is at most 139.5 ps (sign-off's clocks item,
run r21). The Liberty views carry the same figures.

Timing reports
--------------

scripts/aged_reports.tcl reports setup at ss and hold at ss and ff, fresh
and aged, in both modes, on the final database with extracted parasitics.
On run r21 (worst slack in ns, failing endpoints in brackets):

==============  =====  =====  ===============  ===========
Corner          Mode   Age    Setup            Hold
==============  =====  =====  ===============  ===========
ss 100C         func   fresh  0.414            0.431
ss 100C         func   aged   0.091            0.253
ss 100C         shift  fresh  17.954           0.431
ss 100C         shift  aged   17.256           0.253
ff -40C         func   fresh                   0.082
ff -40C         func   aged                    0.029
ff -40C         shift  fresh                   0.082
ff -40C         shift  aged                    0.029
==============  =====  =====  ===============  ===========

Every report is clean, with no failing endpoint. The worst setup path is
bypass_rst_n to the bypass reset synchronizer's first flop, under its
5 ns set_max_delay; the worst hold at ff aged is u_rate_control/word[3]
D (0.029 ns).

Resets
------

Each domain has its own active-low reset. The input is asynchronous and
goes through a two-flop synchronizer inside the block for both assertion and
release, so the domain's clock must run while the reset is low, and the
reset must stay low for at least two of that clock's rising edges. The top
may assert and release the three resets in any order. A domain's reset
clears only that domain; the interface document lists what each one does at
the ports. test_mode bypasses the synchronizers.

After every core reset, power-on included, the block is closed and takes no
sample until software has written CTRL.apply. The start-up and recovery
sequence is:

1. Release the resets (or assert and release rst_n to abort a frame).
2. Stop and empty the payload DMA's previous-line channel and the coder's
   count return, so that no word of the aborted frame is still in flight.
   While closed, the block takes and drops whatever arrives on both.
3. Write the configuration registers (they keep their values over a core
   reset) and then CTRL.apply. STATUS.closed falls and s_sample_tready
   rises.
4. Start the DMA and the coder on the new frame.

An apply written before step 2 is over can let a stale beat or count word
into the new frame, and an apply already pending when rst_n is released is
discarded by the block.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs
go straight to a flop and outputs come straight from one.

==================  ==========  ========  ========
Interface           Clock       Input     Output
==================  ==========  ========  ========
Samples in          clk         5.0 ns    5.0 ns
Previous line in    clk         6.8 ns    6.8 ns
Count return        clk         5.6 ns    5.6 ns
Indices out         clk         5.0 ns    5.0 ns
Reconstructed out   clk         6.8 ns    6.8 ns
AXI4-Lite           lite_clk    12.5 ns   12.5 ns
Bypass              bypass_clk  7.2 ns    7.2 ns
==================  ==========  ========  ========

The minimum delay of every budget is 0 ns. The block is characterized with a
sky130_fd_sc_hd__buf_2 driving each input and 20 fF on each output.

The bypass outputs leave the second pipeline stage at the east edge of the
central region and cross the 700 um corridor to the east pins, so each
takes a buf_4 next to its pin. Without it the last buffer stood 1.25 mm
from the pin on met1, and the Liberty abstract, which lumps the load at
that buffer, read the clock-to-output up to 26 ps early at ss (run r11).

Pins
----

The pin order is defined once, in flow/pin_order.py, and the floorplan and
the placed-design check both read it. North and south edges run west to
east, west and east edges run south to north, and buses run from bit 0 up.

=======  ==============================================================
Edge     Groups in order
=======  ==============================================================
north    previous line in; samples in; clocks, resets and test; AXI4-Lite
south    indices out and count return west of RATE; reconstructed out
         east of it
west     bypass clock and reset; bypass in (at the corridor's height)
east     bypass out (at the corridor's height)
=======  ==============================================================

Power
-----

Power straps run on met4 (vertical) and met5 (horizontal); the supply pins
are the strap ends on the block boundary, and the top's grid stops there and
joins them. The requirements give 3% static drop per rail, shared between
the levels because their drops add; the block's own analysis is fed at its
edge pins alone, so its figure is the block's share. The SRAMs' views give
no power of their own, so each SRAM is taken as 6 mW.

At the workload's activity (bench run test=workload, tt) the block takes
148.95 mW, the SRAMs included, and the static drop is 0.378% on VDD
(6.81 mV) (run r21, sign-off's power and IR checks), which leaves 2.62% of
the 3% for the chip's own grid.

Outline and layers
------------------

The die is 2,916.4 x 1,958.4 um (5.71 mm2), the outline fixed at RTL
freeze, with the core 22.1 um in from the east and west edges and 21.8 um
from the north and south. Each SRAM has a 10 um halo. Signals route on met1
to met4, and the power grid uses met4 and met5 straps. The LEF abstract
obstructs every layer from li1 to met5 over the whole block, so the top
routes around the block, keeps its own cells out of the die, and reaches
the block only at its edge pins.

Hand-off views
--------------

``make -f flow/backend/Makefile views`` writes every view from the final
database (the ECO variant) into build/backend/views; release 1.0's views
are those of run r21, from a clean checkout of f923be2:

=============================  =============================================
File                           Contents
=============================  =============================================
pqr.gds                        layout
pqr.lef                        abstract, pins on the edges of the pin
                               order, obstructions on li1 to met5
pqr.v, pqr_physical.v          netlist without and with the physical cells
                               and supply pins
ss_100C_1v60.spef and the      parasitics per corner (max, nominal and min
tt and ff files                extraction rules)
pqr_func.sdc, pqr_shift.sdc    the block's constraints in each mode
pqr_<corner>_<age>.lib         timing abstract for the chip top at ss aged,
                               ss fresh, tt, ff fresh and ff aged
pqr_<corner>_<age>_early.lib   the same with the earliest clock-to-output,
                               for the top's hold checks (read_liberty -min)
=============================  =============================================

Each Liberty view is written in a session with that corner alone, from the
SDC without set_driving_cell, and the grade set's derates are carried into
it through an SDF (write_timing_model ignores derates). Where a cell has
two arc sets between the same pins (xor2, xnor2, xnor3, mux2 and mux2i),
that SDF gives each input edge an entry of its own, so that every arc
keeps its own delay (flow/backend/view_fold.tcl), and the own check
scripts/fold_arcs.tcl compares every folded arc with its derated delay in
each view and each early view. scripts/check_abstract.py
compares every port's setup, hold and clock-to-output in each view with the
block's own timing on the same conditions and fails beyond 20 ps (on
run r21 every view is within 7.1 ps, the worst a bypass_out_data
clock-to-output at ss). Any
figure that rests on the SRAMs' typical-only model is an estimate. The
views write only func mode, so shift timing of the ports is not in them;
they carry no hold arc on the reset inputs.

Grade set
---------

The chip team runs ``python3 constraints/make_grade_set.py`` against its
installed PDK ($PDK_ROOT, $FLOW_HOME). It writes constraints/grade_set.tcl
and the run-time SRAM views into build/flow/kit, and ``--check`` fails when
the committed file differs from a fresh one. The grade set applies 5% early
and late derates at every corner, an extra 8% late derate on cells at the
slow corner for end-of-life aging (1.134 in all), 10% on the SRAMs' typical
view (1.188 late aged, 0.90 early), 0.75 ns data and 0.40 ns clock
transition limits, and 0.10 ns in place of the SRAMs' 0.04 ns limit on
their address and mask pins. The SDC reads it with ``::SIGNOFF_ROLE`` set to
slow, typical or fast; it takes the aged grade at slow and the fresh grade
elsewhere, and ``PQR_AGED=0`` or ``1`` in the environment (or ``::PQR_AGED``)
switches the age at any corner.
