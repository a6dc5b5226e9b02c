# Setup at ss and hold at ss and ff, fresh and aged, in func and shift mode
# Usage: PQR_ODB=design.odb PQR_SPEF_SS=ss.spef PQR_SPEF_FF=ff.spef openroad -exit -no_init scripts/aged_reports.tcl

set root [expr {[info exists ::env(PQR_ROOT)] ? $::env(PQR_ROOT) : [pwd]}]
set out [expr {[info exists ::env(PQR_OUT)] ? $::env(PQR_OUT) : "$root/build/checks/aged"}]
set threads [expr {[info exists ::env(PQR_THREADS)] ? $::env(PQR_THREADS) : 2}]
set time_limit [expr {[info exists ::env(PQR_TIMEOUT)] ? $::env(PQR_TIMEOUT) : 3600}]
set corners {ss {ss_100C_1v60 slow} ff {ff_n40C_1v95 fast}}
set modes {func shift}
set sram_lib [expr {[info exists ::env(PQR_SRAM_LIB)] ? $::env(PQR_SRAM_LIB) : "$root/build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"}]

proc parasitics_file {corner} {
    set name PQR_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return ""
}

proc cell_library {library} {
    return $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
}

proc checks_at {corner} {
    return [expr {$corner eq "ss" ? {setup hold} : {hold}}]
}

# Driver
# Each corner and mode gets its own session, so no view of one corner can
# leak into another's delays or clock latencies.
if {![info exists ::env(PQR_REPORT_CORNER)]} {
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
        foreach problem $problems { puts "aged_reports: FAIL: $problem" }
        exit 1
    }
    file mkdir $out

    # Sessions
    # A session that runs past the time limit is stopped, and its corner
    # and mode count as failed.
    set results {}
    dict for {corner view} $corners {
        foreach mode $modes {
            set log $out/aged_${corner}_$mode.log
            set ::env(PQR_REPORT_CORNER) $corner
            set ::env(PQR_REPORT_MODE) $mode
            set start [clock seconds]
            set status [catch {
                exec timeout -k 60 $time_limit openroad -exit -no_init -threads $threads [info script] > $log 2>@1
            } message options]
            set seconds [expr {[clock seconds] - $start}]
            unset ::env(PQR_REPORT_CORNER) ::env(PQR_REPORT_MODE)
            puts "aged_reports: $corner $mode session took $seconds s, see $log"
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
                if {[regexp {^aged_reports: result (ss|ff) (func|shift) (fresh|aged) (setup|hold) slack (\S+) failing (\d+) at (\S+)$} \
                        $line -> name line_mode age check slack failing endpoint]} {
                    dict set results $name $line_mode $age $check [list $slack $failing $endpoint]
                }
            }
        }
    }

    # Verdicts
    set failures {}
    dict for {corner view} $corners {
        foreach mode $modes {
            foreach age {fresh aged} {
                foreach check [checks_at $corner] {
                    set report "$corner $mode $age $check"
                    if {![dict exists $results $corner $mode $age $check]} {
                        lappend failures "$report: no result, see $out/aged_${corner}_$mode.log"
                        continue
                    }
                    lassign [dict get $results $corner $mode $age $check] slack failing endpoint
                    set excerpt $out/${corner}_${mode}_${age}_$check.rpt
                    if {$slack eq "none"} {
                        lappend failures "$report: no constrained path"
                    } elseif {![string is double -strict $slack]} {
                        lappend failures "$report: unreadable slack $slack"
                    } elseif {$slack < 0 || $failing > 0} {
                        lappend failures "$report slack $slack ns, $failing failing endpoints, worst at $endpoint"
                    }
                    if {![file isfile $excerpt] || [file size $excerpt] == 0} {
                        lappend failures "$report: missing worst-path excerpt $excerpt"
                    }
                }
            }
        }
    }

    # Summary
    proc cells {results corner mode age check} {
        if {$check ni [checks_at $corner]} { return {- -} }
        if {![dict exists $results $corner $mode $age $check]} { return {none none} }
        lrange [dict get $results $corner $mode $age $check] 0 1
    }

    set format "%-14s %-6s %-6s %10s %8s %10s %8s  %s"
    set rows {}
    lappend rows "Aged setup and hold slack (ns) and failing endpoints"
    lappend rows "database $::env(PQR_ODB)"
    foreach corner [dict keys $corners] {
        set spef [parasitics_file $corner]
        lappend rows "$corner parasitics [expr {$spef ne "" ? $spef : "estimated from placement"}]"
    }
    lappend rows "setup includes recovery and hold includes removal"
    lappend rows ""
    lappend rows [format $format corner mode age "setup WNS" failing "hold WNS" failing status]
    dict for {corner view} $corners {
        foreach mode $modes {
            foreach age {fresh aged} {
                set status clean
                foreach failure $failures {
                    if {[string match "$corner $mode $age *" $failure]} { set status FAIL }
                }
                lappend rows [format $format [lindex $view 0] $mode $age \
                    {*}[cells $results $corner $mode $age setup] {*}[cells $results $corner $mode $age hold] $status]
            }
        }
    }
    lappend rows ""
    lappend rows "Worst paths"
    dict for {corner view} $corners {
        foreach mode $modes {
            foreach age {fresh aged} {
                foreach check [checks_at $corner] {
                    if {[dict exists $results $corner $mode $age $check]} {
                        lassign [dict get $results $corner $mode $age $check] slack failing endpoint
                        lappend rows [format "%-22s %8s  %-26s %s" "$corner $mode $age $check" $slack \
                            ${corner}_${mode}_${age}_$check.rpt $endpoint]
                    }
                }
            }
        }
    }
    if {[llength $problems] || [llength $failures]} {
        lappend rows ""
        lappend rows "Failing"
        foreach problem [concat $problems $failures] { lappend rows $problem }
    }
    set table [join $rows "\n"]
    puts "\n$table\n"
    set channel [open $out/aged_summary.txt w]
    puts $channel $table
    close $channel

    foreach problem [concat $problems $failures] { puts "aged_reports: FAIL: $problem" }
    if {[llength $problems] || [llength $failures]} { exit 1 }
    puts "aged_reports: PASS"
    exit 0
}

# Session
set corner $::env(PQR_REPORT_CORNER)
set mode $::env(PQR_REPORT_MODE)
if {![dict exists $corners $corner]} {
    error "aged_reports: unknown corner $corner"
}
if {$mode ni $modes} {
    error "aged_reports: unknown mode $mode"
}
lassign [dict get $corners $corner] library role
set clocks [expr {[info exists ::env(PQR_CLOCKS)] ? $::env(PQR_CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
    error "aged_reports: PQR_CLOCKS must be propagated or ideal, not $clocks"
}

# Views
foreach path [list $::env(PQR_ODB) $sram_lib] {
    if {![file isfile $path]} { error "aged_reports: missing $path" }
}
read_liberty [cell_library $library]
read_liberty $sram_lib
read_db $::env(PQR_ODB)

# Parasitics
# They are loaded again after the SDC, because OpenSTA times a set_load that
# follows read_spef wrongly until the file is read once more.
set spef [parasitics_file $corner]
if {$spef ne ""} {
    if {![file isfile $spef]} { error "aged_reports: missing $spef" }
} elseif {![info exists ::env(PQR_PARASITICS)] || $::env(PQR_PARASITICS) ne "placement"} {
    error "aged_reports: give PQR_SPEF_[string toupper $corner], or PQR_PARASITICS=placement for estimates"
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

load_parasitics $spef

# Constraints
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $role
set ::PQR_AGED 0
set ::env(PQR_ROOT) $root
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
source $root/constraints/$mode.sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
load_parasitics $spef
# Clear and preset arcs stay out of the search, OpenSTA's default and sign-off's.
puts "aged_reports: $corner, $mode mode, [expr {$spef ne "" ? "parasitics from $spef" : "parasitics estimated from placement"}], $clocks clocks"

# Fresh and aged
# Aging changes only the derates of the grade set, so the aged pass sources
# that file again rather than the whole SDC, whose port delays may hang on
# reference pins that OpenSTA can't replace.
file mkdir $out
foreach age {fresh aged} {
    set ::PQR_AGED [expr {$age eq "aged"}]
    if {$age eq "aged"} {
        source $root/constraints/grade_set.tcl
    }
    foreach check [checks_at $corner] {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
        set failing [sta::endpoint_violation_count $delay]

        # The path ends live only until the next search, so the worst
        # endpoint is taken before report_checks runs.
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        set excerpt $out/${corner}_${mode}_${age}_$check.rpt
        set channel [open $excerpt w]
        puts $channel "$check, $corner $library, $mode mode, $age, $clocks clocks"
        close $channel
        if {![llength $ends]} {
            puts "aged_reports: result $corner $mode $age $check slack none failing $failing at none"
            continue
        }
        set pin [[[lindex $ends 0] vertex] pin]
        set endpoint [get_full_name $pin]
        report_checks -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap input_pins} -digits 3 >> $excerpt
        puts [format "aged_reports: result %s %s %s %s slack %.3f failing %d at %s" \
            $corner $mode $age $check $slack $failing $endpoint]
    }
}
