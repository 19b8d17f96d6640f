# Bad floorplan for check-floorplan: bank 1 mirrored like bank 0, its pins facing the logic region

source flow/lib/common.tcl
read_db $build_dir/3_place.odb
set bank [lindex [instances_of $bank_master] 1]
set box [$bank getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [ord::dbu_to_microns [$box yMin]]
$bank setPlacementStatus PLACED
place_fixed $bank $x $y MY
file mkdir $flow_build/cases
write_db $flow_build/cases/rqs_bank_mirrored.odb
