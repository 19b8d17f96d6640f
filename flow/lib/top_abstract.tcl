# LEF abstract of the top for chip integration, every layer that it uses obstructed

source flow/lib/common.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
file mkdir $views_dir
write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
