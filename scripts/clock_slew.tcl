# Slew on clock paths against the SDC's clock-path limit
# Usage: PQR_ODB=design.odb PQR_SPEF_SS=ss.spef PQR_SPEF_TT=tt.spef PQR_SPEF_FF=ff.spef \
#        openroad -exit -no_init scripts/clock_slew.tcl
#
# Every pin of the clock network (the trees of clk, lite_clk and bypass_clk
# from the ports to the register, gate and SRAM clock pins) is held to the
# limit that the SDC sets with set_max_transition -clock_path (0.40 ns, the
# plan's Grade set), at each corner in each mode, one session each. The
# limit is read from the loaded SDC, so a change there is judged, not
# assumed. Data pins are not judged here.

set root [expr {[info exists ::env(PQR_ROOT)] ? $::env(PQR_ROOT) : [pwd]}]
set out [expr {[info exists ::env(PQR_OUT)] ? $::env(PQR_OUT) : "$root/build/checks/clock_slew"}]
set threads [expr {[info exists ::env(PQR_THREADS)] ? $::env(PQR_THREADS) : 2}]
set time_limit [expr {[info exists ::env(PQR_TIMEOUT)] ? $::env(PQR_TIMEOUT) : 1800}]
set corners {ss {ss_100C_1v60 slow} tt {tt_025C_1v80 typical} ff {ff_n40C_1v95 fast}}
set modes {func shift}
set sram_lib [expr {[info exists ::env(PQR_SRAM_LIB)] ? $::env(PQR_SRAM_LIB) : "$root/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"}]
# Pins listed in the summary for each corner and mode
set listed 20

proc parasitics_file {corner} {
    set name PQR_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return ""
}

proc cell_library {library} {
    return $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
}

# Driver
if {![info exists ::env(PQR_SLEW_CORNER)]} {
    set placement [expr {[info exists ::env(PQR_PARASITICS)] && $::env(PQR_PARASITICS) eq "placement"}]

    # Inputs
    set problems {}
    if {![info exists ::env(PQR_ODB)]} {
        lappend problems "PQR_ODB is not set"
    } elseif {![file isfile $::env(PQR_ODB)]} {
        lappend problems "missing database $::env(PQR_ODB)"
    }
    if {![info exists ::env(PDK_ROOT)]} {
        lappend problems "PDK_ROOT is not set"
    } else {
        dict for {corner view} $corners {
            if {![file isfile [cell_library [lindex $view 0]]]} {
                lappend problems "missing Liberty [cell_library [lindex $view 0]]"
            }
        }
    }
    if {![file isfile $sram_lib]} {
        lappend problems "missing SRAM Liberty $sram_lib"
    }
    foreach corner [dict keys $corners] {
        set spef [parasitics_file $corner]
        if {$spef ne ""} {
            if {![file isfile $spef]} { lappend problems "missing SPEF $spef" }
        } elseif {!$placement} {
            lappend problems "PQR_SPEF_[string toupper $corner] is not set"
        }
    }
    foreach file [list constraints/grade_set.tcl {*}[lmap mode $modes {string cat constraints/$mode.sdc}]] {
        if {![file isfile $root/$file]} { lappend problems "missing $root/$file" }
    }
    if {[llength $problems]} {
        foreach problem $problems { puts "clock_slew: FAIL: $problem" }
        exit 1
    }
    file mkdir $out

    # Sessions
    # A session that runs past the time limit is stopped, and its corner
    # and mode count as failed.
    set results {}
    set over_pins {}
    dict for {corner view} $corners {
        foreach mode $modes {
            set log $out/clock_slew_${corner}_$mode.log
            set ::env(PQR_SLEW_CORNER) $corner
            set ::env(PQR_SLEW_MODE) $mode
            set start [clock seconds]
            set status [catch {
                exec timeout -k 60 $time_limit openroad -exit -no_init -threads $threads [info script] > $log 2>@1
            } message options]
            set seconds [expr {[clock seconds] - $start}]
            unset ::env(PQR_SLEW_CORNER) ::env(PQR_SLEW_MODE)
            puts "clock_slew: $corner $mode session took $seconds s, see $log"
            if {$status} {
                set code [dict get $options -errorcode]
                if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
                    lappend problems "the $corner $mode session timed out after $time_limit s, see $log"
                } else {
                    lappend problems "the $corner $mode session failed ($message), see $log"
                }
            }

            set channel [open $log]
            set text [read $channel]
            close $channel
            foreach line [split $text "\n"] {
                if {[regexp {^clock_slew: result (ss|tt|ff) (func|shift) limit (\S+) pins (\d+) over (\d+) worst (\S+) at (\S+)$} \
                        $line -> name line_mode limit pins over worst pin]} {
                    dict set results $name $line_mode [list $limit $pins $over $worst $pin]
                } elseif {[regexp {^clock_slew: over (ss|tt|ff) (func|shift) (\S+) (\S+)$} $line -> name line_mode pin slew]} {
                    dict lappend over_pins "$name $line_mode" [list $pin $slew]
                } elseif {[regexp {^clock_slew: } $line]} {
                    lappend problems "unread line in $log: $line"
                }
            }
        }
    }

    # Verdicts
    set failures {}
    dict for {corner view} $corners {
        foreach mode $modes {
            set report "[lindex $view 0] $mode"
            if {![dict exists $results $corner $mode]} {
                lappend failures "$report: no result, see $out/clock_slew_${corner}_$mode.log"
                continue
            }
            lassign [dict get $results $corner $mode] limit pins over worst pin
            if {![string is double -strict $limit] || ![string is double -strict $worst]} {
                lappend failures "$report: unreadable limit $limit or slew $worst"
            } elseif {$pins == 0} {
                lappend failures "$report: no clock pin found"
            } elseif {$over > 0 || $worst > $limit} {
                lappend failures "$report: $over of $pins clock pins over $limit ns, worst $pin $worst ns"
            }
        }
    }

    # Summary
    set rows {}
    lappend rows "Slew on clock paths (ns) against the SDC's clock-path limit"
    lappend rows "database $::env(PQR_ODB)"
    foreach corner [dict keys $corners] {
        set spef [parasitics_file $corner]
        lappend rows "$corner parasitics [expr {$spef ne "" ? $spef : "estimated from placement"}]"
    }
    lappend rows ""
    set format "%-14s %-6s %6s %8s %6s %8s  %s"
    lappend rows [format $format corner mode limit "pins" over worst "worst pin"]
    dict for {corner view} $corners {
        foreach mode $modes {
            if {[dict exists $results $corner $mode]} {
                lassign [dict get $results $corner $mode] limit pins over worst pin
            } else {
                lassign {none none none none none} limit pins over worst pin
            }
            lappend rows [format $format [lindex $view 0] $mode $limit $pins $over $worst $pin]
        }
    }
    dict for {key pins} $over_pins {
        lappend rows ""
        lappend rows "Over the limit, $key (worst first, at most $listed)"
        foreach item $pins {
            lappend rows [format "  %-50s %8s" {*}$item]
        }
    }
    if {[llength $problems] || [llength $failures]} {
        lappend rows ""
        lappend rows "Failing"
        foreach problem [concat $problems $failures] { lappend rows $problem }
    }
    set table [join $rows "\n"]
    puts "\n$table\n"
    set channel [open $out/clock_slew_summary.txt w]
    puts $channel $table
    close $channel

    foreach problem [concat $problems $failures] { puts "clock_slew: FAIL: $problem" }
    if {[llength $problems] || [llength $failures]} { exit 1 }
    puts "clock_slew: PASS"
    exit 0
}

# Session
set corner $::env(PQR_SLEW_CORNER)
set mode $::env(PQR_SLEW_MODE)
if {![dict exists $corners $corner]} {
    error "clock_slew: unknown corner $corner"
}
if {$mode ni $modes} {
    error "clock_slew: unknown mode $mode"
}
lassign [dict get $corners $corner] library role

foreach path [list $::env(PQR_ODB) $sram_lib] {
    if {![file isfile $path]} { error "clock_slew: missing $path" }
}
read_liberty [cell_library $library]
read_liberty $sram_lib
read_db $::env(PQR_ODB)

set spef [parasitics_file $corner]
if {$spef ne ""} {
    if {![file isfile $spef]} { error "clock_slew: missing $spef" }
} elseif {![info exists ::env(PQR_PARASITICS)] || $::env(PQR_PARASITICS) ne "placement"} {
    error "clock_slew: give PQR_SPEF_[string toupper $corner], or PQR_PARASITICS=placement for estimates"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}

# The SDC as sign-off loads it for this corner and mode, with the clocks
# propagated through the built trees. Parasitics go in again after it,
# since OpenSTA times a set_load that follows read_spef wrongly until the
# file is read once more.
load_parasitics $spef
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $role
set ::env(PQR_ROOT) $root
set ::clock_tree_built 1

# The SDC's clock-path limits are taken as it sets them: set_max_transition
# is wrapped for the time the SDC is read.
set ::clock_path_limits {}
rename set_max_transition clock_slew_set_max_transition
proc set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        lappend ::clock_path_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
    }
    uplevel 1 [list clock_slew_set_max_transition {*}$args]
}
source $root/constraints/$mode.sdc
rename set_max_transition {}
rename clock_slew_set_max_transition set_max_transition
set_propagated_clock [all_clocks]
load_parasitics $spef

if {![llength $::clock_path_limits]} {
    error "clock_slew: constraints/$mode.sdc sets no clock-path transition limit"
}
foreach value $::clock_path_limits {
    if {![string is double -strict $value]} {
        error "clock_slew: unread clock-path limit '$value' in constraints/$mode.sdc"
    }
}
set limit [tcl::mathfunc::min {*}$::clock_path_limits]
sta::worst_slack_cmd max

# Every pin of the clock network, its worst slew over rise and fall at this
# corner
set pins 0
set over {}
set worst -1.0
set worst_pin none
foreach inst [get_cells *] {
    foreach pin [get_pins -of_objects $inst] {
        if {![sta::is_clock $pin]} continue
        incr pins
        set slew [get_property $pin slew_max]
        set name [get_full_name $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} { lappend over [list $name $slew] }
    }
}
set over [lsort -real -decreasing -index 1 $over]
foreach item [lrange $over 0 [expr {$listed - 1}]] {
    puts [format "clock_slew: over %s %s %s %.4f" $corner $mode {*}$item]
}
puts [format "clock_slew: result %s %s limit %.4f pins %d over %d worst %.4f at %s" \
    $corner $mode $limit $pins [llength $over] $worst $worst_pin]
