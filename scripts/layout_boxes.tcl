# Instance boxes by unit, for the layout picture
read_db $::env(PQR_ODB)
set block [ord::get_db_block]
set out [open $::env(PQR_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match *tap* [$master getName]] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  } elseif {[info exists ::env(PQR_BOX_MODE)] && $::env(PQR_BOX_MODE) eq "clock"} {
    # clock cells by role, every other cell as the background
    if {[string match *dlclkp* [$master getName]]} {
      set unit clock_gate
    } elseif {[string match clock_tree_* $name]} {
      set unit clock_tree
    } elseif {[string match clock_leaf_* $name]} {
      set unit clock_leaf
    } elseif {[string match clock_pad_* $name]} {
      set unit clock_pad
    } else {
      set unit top
    }
  } else {
    set parts [split $name /]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  }
  set box [$inst getBBox]
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
