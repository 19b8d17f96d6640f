# Stage 3: global placement, port buffers, electrical repair and legalization

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage $build_dir/2_pdn.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
pad_eco_room

# Every endpoint must be timed before the placer weighs paths.
check_constraints

global_placement -timing_driven -routability_driven -density $place_density
write_stage 3_1_global

# Density caps steer the global placer only. The legalizer takes every blockage as full, so
# the partial ones go once global placement is done.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains
source flow/lib/scan.tcl
scan_stitch $scan_chains

# repair
set tie_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_cells} {
    lappend tie_cells $master
  }
}
foreach master $tie_cells {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 0.5 [get_lib_pins */$master/$port]
}
buffer_ports -inputs -outputs

# A partition output drives the top's wire up to its first repeater, which the SDC's load
# stands for. Repair meets a port's slew limit by buffering the net ahead of the port
# buffer, which leaves the port on a BUFx2 (299 ps at 48 fF at SS), so every buffer on an
# output is sized for the budget here: BUFx6f gives about 130 ps at 48 fF, within the
# 160 ps that the pins keep. This takes in the buffers that synthesis put on constant
# outputs, which buffer_ports leaves alone. Outputs with a small budget (XTA's host ports,
# 7 fF) keep their buffers, since 637 BUFx6f took XTA's utilization past its 54% limit, and
# the top's own ports drive the engine's small port loads.
if {$level eq "partition"} {
  set output_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
  set sized 0
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
      continue
    }
    set port [get_ports [string map {[ \[ ] \]} [$term getName]]]
    if {[sta::port_ext_pin_cap $port max] * 1e15 < 20.0} {
      continue
    }
    foreach iterm [[$term getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster $output_buffer
        incr sized
      }
    }
  }
  puts "output buffers: $sized sized to [$output_buffer getName]"
}
estimate_parasitics -placement

# partition outputs
# The resizer leaves alone a net that a partition drives. A north slice's response bit ran
# 204 um to the south strip unbuffered, 37 fF on the placement estimate and 56 fF and 451 ps
# of slew at SS once routed, so at the top each partition output whose net already takes 60%
# of its capacitance limit gets a buffer beside its pin, and repair then sees a cell of the
# top as the driver. insert_buffer legalizes through the detailed placer, which crashes
# (SIGFPE in pointOffMacro) until it has run once in the session.
if {$level eq "top"} {
  detailed_placement
  buffer_partition_outputs 0.6
  estimate_parasitics -placement
}
repair_design

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
scan_check $scan_chains $build_dir/reports/scan_chains.txt $build_dir/reports/scan_order.txt

estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
