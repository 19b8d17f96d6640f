# Stage 2: power grid

source flow/lib/common.tcl
load_stage $build_dir/1_floorplan.odb

proc dict_args {settings} {
  set args {}
  dict for {key value} $settings {
    lappend args -$key $value
  }
  return $args
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $pdn_grid
pdngen

# Every supply pin must land on its net, and each net must reach its pins from every shape.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

write_stage 2_pdn
