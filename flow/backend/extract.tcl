# Parasitics for each corner
# The slow corner takes the maximum extraction rules and the fast corner the
# minimum, as sign-off does.
read_db $::env(PQR_ODB)
file mkdir $::env(PQR_SPEF)

# A database without detailed routes would give SPEF files with pin
# capacitance alone, so it is refused. PQR_PARASITICS=global_route writes
# estimates from the global routes instead, for trials of the views before
# the routed database exists. Those carry one set of layer values for
# every corner.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set mode [expr {[info exists ::env(PQR_PARASITICS)] ? $::env(PQR_PARASITICS) : "extract"}]
if {$mode ni {extract global_route}} {
    error "extract: PQR_PARASITICS must be extract or global_route, not $mode"
}

if {$mode eq "global_route"} {
    # The SPEF units follow the first library read, and come out wrong
    # without one.
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
        estimate_parasitics -global_routing -spef_file $::env(PQR_SPEF)/$corner.spef
    }
    puts "extract: global route estimates for every corner, not extraction"
} elseif {!$routed} {
    error "extract: $::env(PQR_ODB) has no detailed routes"
} else {
    # PQR_EXTRACT_CORNERS (comma-separated) limits the corners written.
    set wanted {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
    if {[info exists ::env(PQR_EXTRACT_CORNERS)]} {
        set wanted [split $::env(PQR_EXTRACT_CORNERS) ,]
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner model} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
        if {$corner ni $wanted} continue
        extract_parasitics -ext_model_file $rules.$model.calibre
        write_spef $::env(PQR_SPEF)/$corner.spef
    }
}
