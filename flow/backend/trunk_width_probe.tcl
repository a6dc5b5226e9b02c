# Width probe (attempt seven, runs/r23_trunk_hold.rst; the flow does not run it):
# a 0.30 um met3 wire of a new net, PROBE_DY dbu above the centre line of
# clock_tree_clk_263_net's 0.60 um met3 wire at y = 1538.5 um on run r21's
# routed database (found by scripts/trunk_room.py), then the detailed
# router's own check on a box round it. With the trunk wire read at 0.60
# um, PROBE_DY 600 (0.15 um from its edge) gives a spacing marker; read
# at 0.30 um, only PROBE_DY 450 does.
# DB, PROBE_DY, OUT (the marker report)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer met3]
set yc 1538500
set y [expr {$yc + $::env(PROBE_DY)}]
set net [odb::dbNet_create $block pqr_probe]
set wire [odb::dbWire_create $net]
set enc [odb::dbWireEncoder]
$enc begin $wire
$enc newPath $m3 ROUTED
$enc addPoint 1618000 $y
$enc addPoint 1626000 $y
$enc end
puts "probe: pqr_probe met3 1618000..1626000 at y $y, trunk centre $yc"
drt::check_drc -output_file $::env(OUT) -box {1612000 1535000 1632000 1542000}
