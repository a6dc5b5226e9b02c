# After clock tree synthesis
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lite_clk is timed as synchronous with clk, but its small tree comes out
# about 4 ns earlier than the core tree at the slow corner. A chain of the
# tree builder's own buffer at its root brings it to the core clock's mean,
# in two passes because the stage delay is only estimated.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set lite_root [lindex [[[[ord::get_db_block] findBTerm lite_clk] getNet] getITerms] 0]
set lite_at [[$lite_root getInst] getLocation]
set lite_where [list [expr {double([lindex $lite_at 0]) / $units}] [expr {double([lindex $lite_at 1]) / $units}]]
set lite_stages 0
foreach pass {1 2} {
    set lite_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival lite_clk slow]}]
    set count [expr {max(0, int(round($lite_gap / $::env(PQR_LITE_STAGE_NS))))}]
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net lite_clk -location $lite_where \
            -buffer_name lite_delay_$lite_stages -net_name lite_delay_net_$lite_stages
        incr lite_stages
    }
    estimate_parasitics -placement
}
puts "post_cts: $lite_stages delay stages on lite_clk, now clk [format %.2f [mean_clock_arrival clk slow]]\
    and lite_clk [format %.2f [mean_clock_arrival lite_clk slow]] ns"

# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(PQR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clear arcs stay in the search, so the reset tree keeps its repair.
set ::sta_preset_clear_arcs_enabled 1
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
