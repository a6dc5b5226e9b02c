ECO rework on the routed database of run r11
============================================

Run r12 takes run r11's detailed-routed database (base/5_route.odb, RTL
88c9734) through a reworked ECO stage. The base stages are those of run
r11, which a clean-checkout ``make signoff`` of f0da619 rebuilt byte for
byte up to the routed database (run r13).

Causes found in run r11's ECO database
--------------------------------------

Four of run r11's open faults had one cause each, and none of them was the
one first written down.

- **Grid, IR and the m5.2 markers.** The "buffer above RATE's halo" was a
  sky130_fd_sc_hd__probec_p_8, which the platform's dont-use list bars
  because it carries shapes on every metal. The repair in
  ``flow/backend/pre_cts.tcl`` (after the core reset synchronizer moves)
  runs repair_design before the flow has applied the dont-use list, and
  picked it for ``u_rate_estimate/load_slew18559``. Its met5 shapes sat 1 um
  from a VSS strap (m5.2) and joined no rail, which both the grid check and
  the final report (PSM-0069) saw as a supply cut off. The row itself has
  taps and rails like any other.
- **Taps.** Run r11's ECO freed every LOCKED cell after its own
  legalization, tap cells included, and each antenna round's legalization
  then moved taps (103 in the row above RATE before, 92 after) and put
  diodes more than 15 um from the nearest one.
- **Open clock nets.** Nets that took a diode in an antenna round kept
  their old wire while the global router gave them new guides; the detailed
  router left four clock nets open without reporting a violation.
- **Worst slew.** The o21ai_0 in ``u_predictor/g_product[4].u_tree`` (4.84
  ns at ss) has no timing path through it at all: one input comes from a
  tie cell across the boundary of the booth rows module, which synthesis
  keeps as a hierarchy, so the logic downstream is constant. repair_design
  skips untimed nets. 39 such nets were over their limits on r11's final
  database.
- **Abstract mismatch.** bypass_out_data[112] and [119] are driven by a
  buffer 1.25 mm from the pin, mostly on met1 (2.1 kOhm). write_timing_model
  lumps the load at that buffer and leaves out the wire's resistance, so the
  abstract reads 0.02 pF of extra load as 12.5 ps where the block gives
  37.6 ps (112 fall). The comparison in scripts/check_abstract.py is right;
  the difference grows with the output wire's resistance on every output.
- **Lite reset path.** The ECO's hold repair put two delay cells (1.28 ns
  each) on a path from ``u_rst_lite`` through the set pin of
  ``u_regfile/cfg_ns[5]`` into ``u_core/close_position[13]``, which then
  missed setup by 0.563 ns in the reset-path check.
- **Clock pin slew.** The 43 pins over 150 ps at tt all sit on leaf nets of
  5 to 21 sinks driven by a clkbuf_16 and spread over 500 to 1,480 um.

Changes to the ECO
------------------


The ECO is now two OpenROAD sessions with an extraction between them
(``flow/backend/eco.tcl``, ``eco_electrical.tcl``, shared steps in
``eco_common.tcl``):

- Every cell's placement status is recorded at the start and put back
  after each legalization; a legalization holds every cell but the new and
  changed ones, and antenna repair holds every cell, so that only diodes
  are placed.
- The trunk rule is off while the global router works (GRT-0183) and on
  while the detailed router works, so rerouted trunk nets get their 0.60 um
  wire back. The ECO's new clock input and root pad nets take the rule.
- Every net of a changed cell, and every net that takes a diode, loses its
  wire before the detailed route, so it is routed whole.
- The probec_p_8 becomes a buf_8; any other cell on the dont-use list stops
  the ECO.
- Leaf clock nets with a sink over 0.22 ns at ss are split by location
  into groups of at most 300 um, each past the first driven by a copy of
  the leaf buffer from the same parent (same number of stages).
- Outputs whose driver stands more than 300 um from the pin take a buf_4
  at the pin (the 128 bypass outputs).
- Untimed nets still over a limit after repair_design take a buf_4 at the
  driver.
- Setup is repaired again after hold, buffer removal is left out
  (GRT-0703 in a trial), and a repair_timing that stops is logged.
- The second session repairs slew, capacitance, setup and hold again on
  the extracted result of the first, then reroutes and repairs antennas.

Two trials stopped before the run: net edits made after
``estimate_parasitics`` left ``insert_buffer`` with an inconsistent
parasitics state (EST-0104), so the leaf split and the pin buffers now come
first; and ``repair_timing``'s buffer removal stopped with GRT-0703 (no
segment at the pin position). In the one-session form of the script the
second pass then stopped in the legalizer's own check (DPL-0033): the
first pass's antenna rounds had left diodes beside tie cells, so the tie
cells' padding no longer held. The second session legalizes without that
padding, since it adds no tie cell. Its detailed route then stopped twice
at the connectivity check, with the trunk rule on and with it off for
rerouted nets::

    Error: clknet_2_1_0_u_predictor\/stage_clock\[10\] 13 pin not visited #guides = 134
    Error: checkConnectivity break, net clknet_0_u_predictor\/g_history\[2\].history_clock
    [ERROR DRT-0206] checkConnectivity error.

The four nets are trunk nets of the predictor's gated clocks, the same
family as run r11's four open nets, and their wires from the first session
had pieces the router could not reach. The second session now removes the
wire of every trunk net and routes all 1,306 whole under the rule, which
closed. Why those wires came out broken was not found.

The run
-------

First session (eco.tcl, eight threads, 2 h 5 min)::

    eco: 1 cells of the dont-use list swapped
    eco: 11 leaf clock nets split
    eco: 128 outputs take a buffer at the pin
    eco: clk takes 3 input buffers over 1128 um
    eco: bypass_clk takes 4 input buffers over 1552 um
    eco: clk root takes 5 pad stages, now clk 7.397 and lite_clk 7.327 ns
    worst slack max 0.66    worst slack min -0.58     (routed SPEF)
    repair_design   283 slew and 54 capacitance violations, 116 buffers
    eco: 39 untimed nets over their limits took a buffer at the driver
    repair_timing   setup -0.501 -> +0.002 ns; hold -0.575 -> +0.016 ns
    eco: timing: 799 cells changed, 1646 nets to reroute
    detailed route  0 violations
    antenna rounds  1,103 nets (7,007 diodes), 159 (1,953), 38 (684);
                    0 router violations after each

The repairs saw the new leaf and pin-buffer nets without parasitics. The
extraction of the first session's result (ss and ff) read setup
-0.51 ns and hold -0.22 ns (TNS -12.27 ns)::

    worst slack max -0.51    worst slack min -0.22    tns max -12.27

Second session (eco_electrical.tcl)::

    repair_design   222 slew, 17 fanout and 15 capacitance violations, 169 buffers
    repair_timing   setup 139 endpoints, -0.035 then +0.002 ns;
                    hold 117 endpoints, 3 buffers, -0.162 ns left on removal
                    at u_core/l7_band[1] RESET_B
    eco: 2 delay cells on stubborn hold endpoints
    eco: 1306 trunk nets to reroute whole
    eco: electrical: 435 cells changed, 852 nets to reroute
    detailed route  0 violations
    antenna rounds  46 nets (598 diodes), 5 (203), 4 (99), then none;
                    0 router violations after each

The second session started at 01:18 and wrote 6_1_fill.odb at 02:55.

Whole sign-off run
------------------

``signoff run signoff/pqr.toml --record -j 10`` on eco/6_final.odb and
6_final.gds, 03:02 to 04:05 beside ``make views`` and the own checks::

    SIGNOFF FAIL pqr (not signed off): 23 passed; failed: power, ir,
    parasitics, slack, clocks; open: electrical
    figures: bench_samples_per_kcycle=1000 synth_cells=82404
             die_area_um2=5.7115e+06 cell_area_um2=6.7569e+05
             wire_length_um=3.7475e+06 period_ns=12.5
             setup_slack_ns=-0.046839 hold_slack_ns=0.073134

Against run r11, placement (taps), grid, antenna, DRC (3 of 3, no marker)
and LVS (10 of 10) now pass, routing still passes, and the electrical and
clock-slew figures fall (557 slew pins at ss, worst 3.66 ns at antenna
diodes; 17 capacitance pins; clock pin slew 205 ps on 4 pins at tt). What
fails:

- slack: setup/func/ss_100C_1v60 -0.047 ns, m_recon_tready to
  u_core/m_recon_tvalid, after the last reroute and antenna rounds.
- clocks: port skew on clk 0.651 ns (u_core/l7_address[0]) and clock pin
  slew on 4 pins. The leaf split hangs each copy of a leaf buffer on a
  long wire from the parent net, which it did not weigh.
- parasitics, power and ir: the ECO named the bypass outputs' pin buffers
  after their ports (``bypass_out_data[81]_pin_buffer22729``). A bracket
  inside an instance name does not survive the SPEF round trip, so 256
  nets read without parasitics and the power run stops::

      error run: the parasitics do not fit the layout (instance
      bypass_out_data\[81\]_pin_buffer22729:X not found)

  The same nets make the abstract comparison fail by 150.6 ps. A
  bracket-free name is the fix; it needs the ECO to run again.

The run read a pending list written before it started, so power, ir,
clocks, slack and parasitics failed on faults that had no row yet; the rows
stand now. runs/signoff.csv holds its figures.

Own checks on the ECO database
------------------------------

``make -k reset-sim-netlist scan-sim hold-matrix aged-reports clock-report
reset-paths`` with the SPEF files of ``make views``::

    RESET SIM PASS: 17250 samples, none unknown
    SCAN SIM PASS: 10 chains, 1050 shifts
    ss_100C_1v60          0.347 ns     0 fail    0.074 ns     0 fail
    ff_n40C_1v95          0.099 ns     0 fail    0.032 ns     0 fail
    hold_matrix: PASS

    corner         mode   age     setup WNS  failing   hold WNS  failing  status
    ss_100C_1v60   func   fresh       0.756        0      0.347        0  clean
    ss_100C_1v60   func   aged       -0.043        1      0.074        0  FAIL
    ss_100C_1v60   shift  fresh      18.204        0      0.347        0  clean
    ss_100C_1v60   shift  aged       17.229        0      0.230        0  clean
    ff_n40C_1v95   func   fresh           -        -      0.099        0  clean
    ff_n40C_1v95   func   aged            -        -      0.032        0  clean
    ff_n40C_1v95   shift  fresh           -        -      0.099        0  clean
    ff_n40C_1v95   shift  aged            -        -      0.047        0  clean
    aged_reports: FAIL: ss func aged setup slack -0.043 ns, 1 failing endpoints,
    worst at u_core/m_recon_tvalid$_DFF_PN0_/D

Worst aged setup path (ss func aged), its end::

    0.102    0.003   18.874 ^ u_core/m_recon_tvalid$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
            -0.375   18.499   clock uncertainty
            -0.658   17.840   library setup time
                    -17.884   data arrival time
                     -0.043   slack (VIOLATED)

    clock      corner      min     mean      max     skew   sinks
    clk        ss        6.783    7.141    8.193    1.410    6338
    lite_clk   ss        7.104    7.114    7.132    0.028     156
    bypass_clk ss        2.800    2.867    2.933    0.133     260
    clk        ff        2.363    2.515    2.828    0.465    6338
    clock_report: PASS

The clock report prints PASS with clk's skew at 1.410 ns: it does not hold
the skew to the plan's 0.5 ns, which is a gap in the script. The skew
comes from the leaf splits (0.447 ns on run r11's ECO database).

The reset-path check misses by 0.006 ns (u_rst_lite to
u_core/close_position[10] D; -0.563 ns on run r11's ECO database, so the
setup repair after hold helped but did not close it); the core clears pass
(ports +0.403 ns, removal +0.074 ns) and the ff runs did not start. The
clock trunk report fails on 3,661 deviations (5,601 on run r11's ECO
database) and fails on its bad case. ``make views`` wrote every view; its
comparison fails (worst 150.6 ps at ss aged, bypass_out_data[9]; tt 31.6
ps, ff fresh 18.3 ps). The bad cases of the other own checks were still
running when this record was written.
