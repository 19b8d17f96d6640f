# Stage 1: outline, macros, pins, blockages and taps

source flow/lib/common.tcl

read_physical_views
read_timing_views
read_verilog $netlist
link_design $block

# scan flops
source flow/lib/scan.tcl
scan_swap

set_parasitic_estimates
set_derates
read_constraints func

# read_verilog turns literal constants into supply nets. Unused ones go, so that they do not
# become supply pins of the abstract; a used one needs a tie cell from synthesis.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni {VDD VSS}} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
      error "constant net [$net getName] drives pins; the netlist needs tie cells"
    }
    odb::dbNet_destroy $net
  }
}

source flow/$block/floorplan.tcl

# taps
# The kit's tap also serves as the end cap, so every row end beside a macro has one.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# checks
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] is not placed"
  }
}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$term getName] is not placed"
  }
}
write_stage 1_floorplan
