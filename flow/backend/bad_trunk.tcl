# Bad case for the clock trunk report: one trunk net loses its rule, another
# is rewired as one minimum-width met3 segment, and a net that feeds clock
# gates alone loses its rule and is rewired as one met2 segment.
source $::env(PQR_ROOT)/flow/backend/clock_tree.tcl
read_db $::env(PQR_ODB)
set block [ord::get_db_block]
set trunks [clock_trunk_nets $block {clk lite_clk bypass_clk}]

set bare [lindex $trunks 0]
$bare setNonDefaultRule NULL
puts "bad_trunk: [$bare getName] has no rule"

set narrow [lindex $trunks 1]
if {[$narrow getWire] ne "NULL"} { odb::dbWire_destroy [$narrow getWire] }
set wire [odb::dbWire_create $narrow]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set box [[lindex [$narrow getITerms] 0] getBBox]
$encoder newPath [[ord::get_db_tech] findLayer met3] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [expr {[$box xMin] + 20000}] [$box yMin]
$encoder end
puts "bad_trunk: [$narrow getName] has a 20 um met3 wire at minimum width"

# net on clock gates alone
set gated NULL
foreach net $trunks {
    set gates_only 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![clock_is_gate [$iterm getInst]] || [[$iterm getMTerm] getName] ne "CLK"} {
            set gates_only 0
            break
        }
    }
    if {$gates_only} {
        set gated $net
        break
    }
}

# A database without one gets a clkbuf_4 in front of a working gate.
if {$gated eq "NULL"} {
    set gate NULL
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            if {[clock_is_gate [$iterm getInst]] && [clock_drives_on $iterm]} {
                set gate [$iterm getInst]
                break
            }
        }
        if {$gate ne "NULL"} break
    }
    if {$gate eq "NULL"} { error "bad_trunk: no working clock gate on the trunk nets" }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set buffer [odb::dbInst_create $block $master bad_trunk_gate_buffer]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set gated [odb::dbNet_create $block bad_trunk_gate_clk]
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $gated
    $clock_pin connect $gated
}

$gated setNonDefaultRule NULL
if {[$gated getWire] ne "NULL"} { odb::dbWire_destroy [$gated getWire] }
set wire [odb::dbWire_create $gated]
$encoder begin $wire
set box [[lindex [$gated getITerms] 0] getBBox]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [$box xMin] [expr {[$box yMin] + 20000}]
$encoder end
puts "bad_trunk: [$gated getName] feeds clock gates only, has no rule and a 20 um met2 wire"

write_db $::env(PQR_OUT)
