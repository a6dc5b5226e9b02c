# Placed-design checks: constraints, macros and supplies
# Usage: PQR_ODB=placed.odb PQR_MODE=func|shift [PQR_SDC=file] openroad -exit check_placed.tcl

set root [expr {[info exists ::env(PQR_ROOT)] ? $::env(PQR_ROOT) : [pwd]}]
set mode $::env(PQR_MODE)
set sdc [expr {[info exists ::env(PQR_SDC)] ? $::env(PQR_SDC) : "$root/constraints/[expr {$mode eq "shift" ? "shift" : "func"}].sdc"}]
set failures {}

# views
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cells
read_liberty $root/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(PQR_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# constraints
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
    set ::SIGNOFF_ROLE slow
}
utl::teeStringBegin
set read_error [catch {source $sdc} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
    lappend failures "$sdc does not read: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+.*(not found|no valid|ignored|unknown)} $line]} {
        lappend failures "a constraint matches nothing: $line"
    }
}

# Scan data pins stay open until the chains are stitched, so an open SCD pin
# is no unconstrained endpoint yet.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set open_scan 0
set bounded 0
set findings {}
foreach line [split $setup_log "\n"] {
    set pin [string trim $line]
    if {[regexp {^(.*)/SCD$} $pin -> owner]} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $owner]]
        if {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
            incr open_scan
            continue
        }
    }
    if {$pin eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $pin]} {
        continue
    }
    # An asynchronous input (the reset synchronizers' first stages) has no
    # clock, and set_max_delay alone bounds its path.
    if {[llength [get_pins -quiet $pin]]} {
        utl::teeStringBegin
        report_checks -to [get_pins $pin] -format end
        set bound_log [utl::teeStringEnd]
        if {[regexp {max_delay/setup} $bound_log] && [regexp {\(MET\)} $bound_log]} {
            incr bounded
            continue
        }
    }
    lappend findings $pin
}
if {[llength $findings]} {
    lappend failures "check_setup finds [llength $findings] unconstrained or unclocked pins, [lindex $findings 0] first"
}

# macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name is outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name stands in portrait ([$macro getOrient])"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    lappend failures "[llength $unconnected] supply pins are unconnected, [lindex $unconnected 0] first"
}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        lappend failures "$net_name has no block pin"
    }
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "check_power_grid $net_name: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL ($mode): $failure"
    }
    exit 1
}
puts "PASS ($mode): constraints, [llength $macros] macros and supplies ($open_scan scan data pins open, $bounded asynchronous inputs bounded by set_max_delay alone)"
