# Bad input for the reset path check: the core clears driven straight from rst_n
# Usage: PQR_ODB=placed.odb PQR_OUT=folder openroad -exit make_bad_reset.tcl
set out $::env(PQR_OUT)
file mkdir $out

read_db $::env(PQR_ODB)
set block [ord::get_db_block]

# synchronized core reset
set synchronized {}
foreach inst [$block getInsts] {
    if {![string match u_rst_core/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {![string match u_rst_core/* [[$load getInst] getName]]} {
                lappend synchronized $net
                break
            }
        }
    }
}
if {[llength $synchronized] != 1} {
    error "u_rst_core drives [llength $synchronized] nets outside itself, not one"
}
set synchronized [lindex $synchronized 0]

# sinks onto the pin
set reset [[$block findBTerm rst_n] getNet]
set moved 0
foreach load [$synchronized getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $reset
    incr moved
}
odb::write_db [ord::get_db] $out/bad_reset.odb
puts "bad reset case written to $out: $moved sinks of [$synchronized getName] moved onto [$reset getName]"
