# Detailed route, step 1: the clock trunk nets routed alone, on met3 and met4
# Every clock net under the trunk rule that has no wire is routed by the
# detailed router, alone: every other net's guides are set aside, so that
# the wires of other nets, where they stand, are fixed shapes to route
# around; the router may use only the layers PQR_TRUNK_LAYERS (default
# met3-met4) and reaches the pins by via stacks; the guides go back after.
# PQR_TRUNK_CLEAN=1 makes any router violation left an error.
# flow/backend/trunk_route.tcl runs it in a session of its own: the router
# reads the design, its layer range and its settings at its first call in
# a session and keeps them for every later call (run r22's study), so the
# signal route runs in a new session (flow/backend/detail_route.tcl).
set block [ord::get_db_block]
set trunk_nets {}
set to_route {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lappend trunk_nets $net
    if {[$net getWire] eq "NULL"} { lappend to_route $net }
}
if {![llength $trunk_nets]} {
    error "route_trunks: no clock net carries the trunk rule"
}
if {![llength $to_route]} {
    puts "route_trunks: all [llength $trunk_nets] trunk nets have a wire, nothing to route"
} else {
    set routing {}
    foreach net $to_route {
        if {![llength [$net getGuides]]} { error "route_trunks: [$net getName] has no guides" }
        dict set routing [$net getName] 1
    }
    # Guides of every other net, kept aside with their flags
    set kept_guides {}
    set guide_count 0
    foreach net [$block getNets] {
        if {[dict exists $routing [$net getName]]} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set list {}
        foreach guide $guides {
            lappend list [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
            incr guide_count
        }
        lappend kept_guides $net $list
        $net clearGuides
    }
    puts "route_trunks: [llength $to_route] of [llength $trunk_nets] trunk nets to route, $guide_count guides of\
        [expr {[llength $kept_guides] / 2}] other nets set aside"

    set layers [expr {[info exists ::env(PQR_TRUNK_LAYERS)] ? $::env(PQR_TRUNK_LAYERS) : "met3-met4"}]
    set_routing_layers -signal $layers -clock $layers
    detailed_route -output_drc $::env(REPORTS_DIR)/trunks_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    set unrouted 0
    foreach net $to_route {
        if {[$net getWire] eq "NULL"} { incr unrouted; puts "route_trunks: [$net getName] has no wire" }
    }
    if {$unrouted} { error "route_trunks: $unrouted trunk nets have no wire after their route" }
    puts "route_trunks: [llength $to_route] trunk nets routed, $violations router violations"
    if {$violations && [info exists ::env(PQR_TRUNK_CLEAN)] && $::env(PQR_TRUNK_CLEAN) eq "1"} {
        error "route_trunks: the trunk-only route left $violations violations"
    }

    foreach {net list} $kept_guides {
        foreach item $list {
            lassign $item layer via_layer box congested connected jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            if {$connected} { $guide setIsConnectedToTerm 1 }
            if {$jumper} { $guide setIsJumper 1 }
        }
    }
    puts "route_trunks: guides put back"
}
