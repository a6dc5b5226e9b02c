# test_mode buffers
# test_mode is held by case analysis in every mode, so the flow's port
# buffering passes over it, and repair_design, which buffers only nets that
# a cell drives, would leave the port's own driver on the wire to every
# synchronizer's test-mode gates, over the 0.75 ns transition limit at ss.
# A buf_8 beside the pin drives one buf_4 beside each synchronizer's gates.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set leaf_cell [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

set port [$block findBTerm test_mode]
if {$port eq "NULL"} { error "test_mode_buffers: no test_mode port" }
set port_net [$port getNet]

# loads by synchronizer
set groups {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {![regexp {^(u_rst_(core|lite|bypass))/} $name -> synchronizer]} {
        error "test_mode_buffers: test_mode drives $name/[[$iterm getMTerm] getName], outside the reset synchronizers"
    }
    dict lappend groups $synchronizer $iterm
}
if {[dict size $groups] != 3} {
    error "test_mode_buffers: test_mode reaches [dict size $groups] synchronizers, not 3"
}

# root buffer beside the pin, inside the core
set box [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $units)}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3 * $units)}]
set root [odb::dbInst_create $block $root_cell test_mode_input]
set root_net [odb::dbNet_create $block test_mode_input_net]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $root_net
$root setLocation $x $y
$root setPlacementStatus PLACED

# one leaf buffer for each synchronizer, at its gates' centre
dict for {synchronizer iterms} $groups {
    set leaf [odb::dbInst_create $block $leaf_cell ${synchronizer}_test_mode]
    set leaf_net [odb::dbNet_create $block ${synchronizer}_test_mode_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set cell [[$iterm getInst] getBBox]
        incr sum_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        incr sum_y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        $iterm disconnect
        $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $leaf setPlacementStatus PLACED
    puts "test_mode_buffers: ${synchronizer}_test_mode drives [llength $iterms] pins"
}
global_connect
