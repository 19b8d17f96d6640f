# Bad chain for check-floorplan: one scan flop of chain 0 takes its scan input from the chain's
# own scan_in pin, so the flops before it drop off the chain

source flow/lib/common.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] ne ""} {
    lappend flops $inst
  }
}
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
set flop ""
foreach inst $flops {
  set previous [[$inst findITerm SI] getNet]
  if {$previous ne "NULL" && $previous ne $scan_in && [llength [$previous getBTerms]] == 0} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "no scan flop inside a chain"
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $scan_in
file mkdir $flow_build/cases
write_db $flow_build/cases/rqs_chain_broken.odb
