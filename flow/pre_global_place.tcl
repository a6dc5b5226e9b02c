# Bypass columns
# Stage 1 stands at the west end of the central region and stage 2 at its east
# end, one flop a row in bit order, centred on the corridor. The flops are
# found by data flow: stage 1 from the bypass_in pins, stage 2 from the
# bypass_out pins, through any buffers between.
source $::env(PQR_PLAN)/bypass.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]
}

# The flop whose D pin the port reaches.
proc flop_after {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
            if {[is_buffer $inst]} { set next [[$inst findITerm X] getNet] }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "bypass: no flop after $port"
}

# The flop whose Q pin drives the port.
proc flop_before {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_flop $inst]} { return $inst }
        if {![is_buffer $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    error "bypass: no flop before $port"
}

set stages {stage1 {} stage2 {}}
for {set bit 0} {$bit < 128} {incr bit} {
    dict lappend stages stage1 [flop_after "bypass_in_data\[$bit\]"]
    dict lappend stages stage2 [flop_before "bypass_out_data\[$bit\]"]
}
dict lappend stages stage1 [flop_after bypass_in_valid]
dict lappend stages stage2 [flop_before bypass_out_valid]

# Row segments by height, and the taps already in them
set row_height 0
set rows {}
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    dict lappend rows [lindex [$row getOrigin] 1] $row
}
set heights [lsort -integer [dict keys $rows]]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps [lindex [$inst getLocation] 1] [list [lindex [$inst getLocation] 0] [[$inst getMaster] getWidth]]
    }
}

dict for {stage flops} $stages {
    set column [expr {round([dict get $bypass_columns $stage] * $units)}]
    set bottom [expr {round($bypass_middle * $units) - [llength $flops] * $row_height / 2}]
    set index [lsearch -integer -bisect $heights $bottom]
    foreach flop $flops {
        incr index
        set y [lindex $heights $index]
        set segment NULL
        foreach row [dict get $rows $y] {
            set box [$row getBBox]
            if {[$box xMin] <= $column && $column < [$box xMax]} { set segment $row }
        }
        if {$segment eq "NULL"} {
            error "bypass: no row at the $stage column, [expr {double($y) / $units}] um up"
        }
        # Leave room for the largest drive of the flop, which repair may choose.
        set width 0
        regexp {^(.*)_\d+$} [[$flop getMaster] getName] -> family
        foreach size {1 2 4} {
            set master [[ord::get_db] findMaster ${family}_$size]
            if {$master ne "NULL"} { set width [expr {max($width, [$master getWidth])}] }
        }

        # Stage 1 stands east of its column line and stage 2 west of it, each
        # stepping away from the SRAM past any tap in the way.
        set origin [lindex [$segment getOrigin] 0]
        if {$stage eq "stage1"} {
            set x [expr {$origin + (($column - $origin + $site_width - 1) / $site_width) * $site_width}]
        } else {
            set x [expr {$origin + (($column - $width - $origin) / $site_width) * $site_width}]
        }
        if {[dict exists $taps $y]} {
            set order [expr {$stage eq "stage1" ? "-increasing" : "-decreasing"}]
            foreach tap [lsort -integer $order -index 0 [dict get $taps $y]] {
                lassign $tap tap_x tap_width
                if {$x < $tap_x + $tap_width && $tap_x < $x + $width} {
                    if {$stage eq "stage1"} {
                        set x [expr {$tap_x + $tap_width}]
                    } else {
                        set x [expr {$tap_x - ((($width + $site_width - 1) / $site_width) * $site_width)}]
                    }
                }
            }
        }
        if {$x < [[$segment getBBox] xMin] || $x + $width > [[$segment getBBox] xMax]} {
            error "bypass: [$flop getName] does not fit its row"
        }
        $flop setPlacementStatus PLACED
        $flop setOrient [$segment getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
    }
}
puts "bypass: placed [llength [dict get $stages stage1]] flops a stage"

# Bypass reset synchronizer beside the stage 1 column
# bypass_rst_n has 5 ns from the west pin to the first stage. The
# synchronizer's own loads, the two valid flops, leave the placer free to
# put it anywhere between the columns, far from the pin, so its cells stand
# just east of the stage 1 flops, one a row from the pin's height up, each
# with room for its largest drive.
set pin_y 0
foreach bpin [[$block findBTerm bypass_rst_n] getBPins] {
    set pin_y [expr {([[$bpin getBBox] yMin] + [[$bpin getBBox] yMax]) / 2}]
}
set column [expr {round(([dict get $bypass_columns stage1] + 30) * $units)}]
set index [lsearch -integer -bisect $heights $pin_y]
set placed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match "u_rst_bypass/*" [$inst getName]]} continue
    regexp {^(.*)_\d+$} [[$inst getMaster] getName] -> family
    set width 0
    foreach size {1 2 4 8 16} {
        set master [[ord::get_db] findMaster ${family}_$size]
        if {$master ne "NULL"} { set width [expr {max($width, [$master getWidth])}] }
    }
    incr index
    set y [lindex $heights $index]
    set segment NULL
    foreach row [dict get $rows $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $column && $column < [$box xMax]} { set segment $row }
    }
    if {$segment eq "NULL"} {
        error "bypass: no row for the reset synchronizer, [expr {double($y) / $units}] um up"
    }
    set origin [lindex [$segment getOrigin] 0]
    set x [expr {$origin + (($column - $origin + $site_width - 1) / $site_width) * $site_width}]
    if {[dict exists $taps $y]} {
        foreach tap [lsort -integer -increasing -index 0 [dict get $taps $y]] {
            lassign $tap tap_x tap_width
            if {$x < $tap_x + $tap_width && $tap_x < $x + $width} { set x [expr {$tap_x + $tap_width}] }
        }
    }
    if {$x + $width > [[$segment getBBox] xMax]} {
        error "bypass: [$inst getName] does not fit its row"
    }
    $inst setPlacementStatus PLACED
    $inst setOrient [$segment getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed < 4} { error "bypass: found $placed cells of u_rst_bypass" }
puts "bypass: reset synchronizer's $placed cells placed at [expr {double($column) / $units}] um"
