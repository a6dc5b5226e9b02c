# Attempt seven, session 2 (runs/r23_trunk_hold.rst; the flow does not run it):
# the signal route in a session of its own, on a database whose trunk nets
# scripts/hold_trunks.py holds (special wiring at true width, or FIXED
# wires), with the flow's detailed-route arguments. WINDOW "x1 y1 x2 y2"
# (um) keeps the guides only of signal nets inside it, for a short probe.
# DB, OUT (a folder); run: openroad -exit -no_init -threads N flow/backend/trunk_signal.tcl
set out $::env(OUT)
file mkdir $out
foreach {name value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MIN_CLK_ROUTING_LAYER met3} {
    set ::env($name) $value
}
read_db $::env(DB)
set block [ord::get_db_block]
puts "signal: routing levels of the block [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
if {[info exists ::env(WINDOW)]} {
    set units [$block getDbUnitsPerMicron]
    set window {}
    foreach value $::env(WINDOW) { lappend window [expr {round($value * $units)}] }
    lassign $window x1 y1 x2 y2
    set kept 0
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set inside 1
        foreach guide $guides {
            set box [$guide getBox]
            if {[$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2} { set inside 0; break }
        }
        if {$inside} { incr kept } else { $net clearGuides; incr cleared }
    }
    puts "signal: window $::env(WINDOW): guides kept for $kept signal nets, cleared for $cleared"
}
set start [clock seconds]
detailed_route -output_drc $out/5_route_drc.rpt -output_maze $out/maze.log -droute_end_iter 64 \
    -verbose 1 -drc_report_iter_step 5
puts "signal: [detailed_route_num_drvs] router violations, route in [expr {[clock seconds] - $start}] s"
write_db $out/signal.odb
