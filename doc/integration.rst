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

In scan shift all three clocks run at 20 MHz with scan_en and test_mode high.
Chains 0 to 7 shift on clk, chain 8 on lite_clk and chain 9 on bypass_clk.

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
are the strap ends on the block boundary, and the top joins them there. The
requirements give 3% static drop per rail, shared between the levels because
their drops add; the block's own analysis is fed at its edge pins alone, so
its figure is the block's share. Each SRAM is taken as 6 mW.

Signals use met1 to met4 only, so the top may route over the block on met5
away from the straps.

Hand-off views
--------------

The block hands over its GDS, LEF abstract, netlist, SPEF, the func and
shift SDCs, the grade-set scripts (constraints/) and a Liberty timing view
for each corner (ss_100C_1v60 aged, tt_025C_1v80, ff_n40C_1v95), each
written in a session with that corner alone so that the fast view keeps the
fast clock-to-output. The views are built by the Makefile from a clean
checkout; until the routed run is signed off they are marked as estimates,
and any figure that rests on the SRAMs' typical-only model is an estimate.
