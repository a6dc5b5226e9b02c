Clock tree and global routing on the current RTL
================================================

The back end (flow/backend/) took run r08's placed database (f837e71) through
the clock tree and global routing, to see the clear paths with real clocks
and the global-route step on this netlist. It stopped there: detailed
routing and sign-off were not run on this database.

Clock tree
----------

The tree took 8 minutes on six threads. The clock-tree hook delayed
lite_clk by 23 stages to the core clock's mean (clk 6.15 ns and lite_clk
6.13 ns at the slow corner), then repaired with the clear arcs in the
search::

    Removed 42 buffers, inserted 99, resized 522 instances up
    Found 3364 endpoints with hold violations, inserted 50 hold buffers
    RSZ-0064 Unable to repair all hold checks within margin.
    worst slack max -0.32    worst slack min 0.02    tns max -5.07

On 4_cts.odb, sign-off's crossings (4 of 4, the reset inputs each reaching
only their synchronizer), structure (7 of 7) and equiv (6 of 6) pass, from
a scratch configuration that names this database.

The reset-path check with propagated clocks and placement parasitics::

    reset paths, func mode, ss 100C aged, placement estimate, propagated clocks
      synchronizer   group                endpoints  late slack (ns)        early slack (ns)
      u_rst_core     outputs                     12  setup           -0.454  hold     3.956
      u_rst_core     lite_clk registers          32  setup            2.084  hold     2.453
      u_rst_core     clear pins                 437  recovery         6.372  removal  0.165
      u_rst_lite     outputs                      8  setup            8.390  hold     2.519
      u_rst_lite     clk registers              259  setup            0.217  hold     2.476
      u_rst_lite     clear pins                  87  recovery        21.439  removal  0.752
      u_rst_bypass   outputs                      1  setup            3.109  hold     4.361
      u_rst_bypass   clear pins                   2  recovery        12.161  removal  1.547
    FAIL (func): u_rst_core to outputs: setup slack -0.454 ns at m_recon_tvalid

The worst path launches 7.35 ns into the tree, 1.0 ns after the core clock's
mean, and runs through the test-mode gate and six buffers (2.25 ns) to the
clear of ``m_recon_tvalid``'s flop and a clkdlybuf4s15_1 at the port
(0.77 ns), the port's hold fix::

    7.35  u_rst_core/second_stage/CLK
    8.15  u_rst_core/second_stage/Q
    10.71 place13506/X (sky130_fd_sc_hd__buf_16)
    11.35 u_core/m_recon_tvalid/Q
    12.12 m_recon_tvalid                required 11.66   slack -0.45

The other misses after the tree are m_recon_tuser (-0.44 ns),
s_prevline_tready (-0.21 ns) and s_count_tready (-0.19 ns), all clears, and
the predictor's central-difference history (-0.32 ns), the class of path
that run r07 found. The reset synchronizer sits at the north reset pin,
1.9 mm from the south ports; a second stage beside them, or the ECO's
repair with routed parasitics, is the next step.

Global routing
--------------

The stock global-route step stopped again with GRT-0232, in the incremental
route after repair_design, on the same two met2 gcells above u_mem_prev
(vertical capacity 0, one net each, at x 241 to 255 um, y 1,891 um). Its
first route was clean apart from those::

    met2            610678        142091           23.27%             0 /  1 /  2
    Total          2284077        532342           23.31%             0 /  1 /  2

The project's own step (flow/backend/global_route.tcl) now runs the stock
sequence from 4_cts.odb with -allow_congestion on the incremental routes as
well. A first attempt also stopped with GRT-0232, inside repair_antennas,
which reroutes incrementally on its own; antennas are now only reported at
this step and repaired after detailed routing. The second attempt finished
in 30 minutes on six threads with the repairs kept::

    repair_design   304 slew and 120 capacitance violations, 200 resized
    repair_timing   585 setup endpoints: 23 buffers removed, 56 inserted,
                    155 resized; 143 hold endpoints, 117 hold buffers
                    (RSZ-0064 on a few)
    antennas        1,097 nets, 1,157 pins over the ratio, left to the
                    repair after detailed routing
    worst slack max -0.06    worst slack min -0.03    tns max -0.09

The reset-path check on 5_1_grt.odb (propagated clocks, placement
estimate, so not the flow's global-route parasitics)::

    u_rst_core     outputs                     12  setup           -0.002  hold     3.742
    u_rst_core     lite_clk registers          32  setup            2.679  hold     3.080
    u_rst_core     clear pins                 437  recovery         6.865  removal  -0.207
    u_rst_lite     clk registers              259  setup            1.249  hold     2.172
    FAIL (func): u_rst_core to outputs: setup slack -0.002 ns at s_prevline_tready
    FAIL (func): u_rst_core to clear pins: removal slack -0.207 ns at u_core/column[5]$_DFFE_PN0P_/RESET_B

==========================  ============  ============
Core clears                 after tree    after GRT
==========================  ============  ============
to the ports                -0.454 ns     -0.002 ns
to lite_clk registers       +2.084 ns     +2.679 ns
removal at the clear pins   +0.165 ns     -0.207 ns
==========================  ============  ============

Not run: detailed routing, the ECO and sign-off on this database. make
backend now routes with the full schedule and the antenna repair after
detailed routing (flow/backend/Makefile's defaults), which has not been run
at this size.
