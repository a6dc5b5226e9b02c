# pqr functional mode
source /opt/signoff/sdc.tcl

if {[info exists ::env(PQR_ROOT)]} {
    set pqr_root $::env(PQR_ROOT)
} else {
    set pqr_root [pwd]
}
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode flow
}
if {$sdc_mode ni {func flow}} {
    error "func.sdc: mode $sdc_mode belongs to another SDC"
}

# clocks
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name lite_clk -period 25.0 [get_ports lite_clk]
create_clock -name bypass_clk -period 16.0 [get_ports bypass_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# lite_clk is divided from the core clock outside the block and arrives
# edge-aligned with clk, so paths between the two are timed as synchronous.
# No path joins bypass_clk to either, so it needs no exception.

# grade set
source $pqr_root/constraints/grade_set.tcl

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# test controls
if {$sdc_mode eq "func"} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off, so the reset synchronizers are in the path.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow leaves scan_en free so that both legs of every scan mux are
    # placed and repaired for hold.
    # The flow times the synchronized resets, as in functional mode.
    set_case_analysis 0 [get_ports test_mode]
}

# clk interfaces
set core_clock [at_mean_arrival clk]

# Shift mode times scan_en's setup against 25 ns of a 50 ns period, with no
# exception. The 12.5 ns period here has no room for that budget, so the flow
# checks only the port's hold, which is the same at any period, and repairs
# it. The placement builds the net as a tree (flow/scan_enable_tree.tcl),
# since repair_design alone makes a chain that missed shift mode's setup by
# 3.3 ns at ss (run r28).
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_clock 0.0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

set sample_in [get_ports {s_sample_tdata[*] s_sample_tvalid s_sample_tuser s_sample_tlast}]
set_input_delay {*}$core_clock -max 5.0 $sample_in
set_input_delay {*}$core_clock -min 0.0 $sample_in
set_output_delay {*}$core_clock -max 5.0 [get_ports s_sample_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_sample_tready]

set prevline_in [get_ports {s_prevline_tdata[*] s_prevline_tvalid s_prevline_tuser}]
set_input_delay {*}$core_clock -max 6.8 $prevline_in
set_input_delay {*}$core_clock -min 0.0 $prevline_in
set_output_delay {*}$core_clock -max 6.8 [get_ports s_prevline_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_prevline_tready]

set index_out [get_ports {m_index_tdata[*] m_index_tvalid m_index_tuser m_index_tlast}]
set_output_delay {*}$core_clock -max 5.0 $index_out
set_output_delay {*}$core_clock -min 0.0 $index_out
set_input_delay {*}$core_clock -max 5.0 [get_ports m_index_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_index_tready]

set count_in [get_ports {s_count_tdata[*] s_count_tvalid}]
set_input_delay {*}$core_clock -max 5.6 $count_in
set_input_delay {*}$core_clock -min 0.0 $count_in
set_output_delay {*}$core_clock -max 5.6 [get_ports s_count_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_count_tready]

set recon_out [get_ports {m_recon_tdata[*] m_recon_tvalid m_recon_tuser}]
set_output_delay {*}$core_clock -max 6.8 $recon_out
set_output_delay {*}$core_clock -min 0.0 $recon_out
set_input_delay {*}$core_clock -max 6.8 [get_ports m_recon_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_recon_tready]

# lite_clk interface
set lite_clock [at_mean_arrival lite_clk]

set lite_in [get_ports {s_lite_awaddr[*] s_lite_awvalid s_lite_wdata[*] s_lite_wstrb[*] s_lite_wvalid
    s_lite_bready s_lite_araddr[*] s_lite_arvalid s_lite_rready}]
set lite_out [get_ports {s_lite_awready s_lite_wready s_lite_bresp[*] s_lite_bvalid s_lite_arready
    s_lite_rdata[*] s_lite_rresp[*] s_lite_rvalid}]
set_input_delay {*}$lite_clock -max 12.5 $lite_in
set_input_delay {*}$lite_clock -min 0.0 $lite_in
set_output_delay {*}$lite_clock -max 12.5 $lite_out
set_output_delay {*}$lite_clock -min 0.0 $lite_out

# bypass_clk interface
set bypass_clock [at_mean_arrival bypass_clk]

set bypass_in [get_ports {bypass_in_data[*] bypass_in_valid}]
set bypass_out [get_ports {bypass_out_data[*] bypass_out_valid}]
set_input_delay {*}$bypass_clock -max 7.2 $bypass_in
set_input_delay {*}$bypass_clock -min 0.0 $bypass_in
set_output_delay {*}$bypass_clock -max 7.2 $bypass_out
set_output_delay {*}$bypass_clock -min 0.0 $bypass_out

# scan ports
# With scan_en at 0 every scan_in reaches only deselected scan mux inputs,
# and scan_out shows the last flop of each chain. Each port gets its chain's
# clock and the budget of the other ports on that clock, so the functional
# mode has no unconstrained port.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5.0 $scan_core_in
set_input_delay {*}$core_clock -min 0.0 $scan_core_in
set_output_delay {*}$core_clock -max 5.0 $scan_core_out
set_output_delay {*}$core_clock -min 0.0 $scan_core_out
set_input_delay {*}$lite_clock -max 12.5 [get_ports {scan_in[8]}]
set_input_delay {*}$lite_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$lite_clock -max 12.5 [get_ports {scan_out[8]}]
set_output_delay {*}$lite_clock -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$bypass_clock -max 7.2 [get_ports {scan_in[9]}]
set_input_delay {*}$bypass_clock -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$bypass_clock -max 7.2 [get_ports {scan_out[9]}]
set_output_delay {*}$bypass_clock -min 0.0 [get_ports {scan_out[9]}]

# resets
# Each reset input is asynchronous to the block and reaches only the D pin of
# its synchronizer's first flop, for assertion and release alike. The bound
# keeps the wire from the pin short.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n lite_rst_n bypass_rst_n}]
# The input has no clock, so there is no hold relation to check at that flop.
set_false_path -hold -from [get_ports {rst_n lite_rst_n bypass_rst_n}]
