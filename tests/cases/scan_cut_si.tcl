# Bad input for the scan shift check: the slice's core chain cut at one flop's SI
read_db $::env(SCAN_INPUT)
set block [ord::get_db_block]
set fd [open $::env(SCAN_ORDER)]
set core {}
foreach line [split [string trim [read $fd]] "\n"] {
  # names keep their backslashes, so the line is split by hand, not as a list
  set space [string first " " $line]
  if {[string range $line 0 [expr {$space - 1}]] eq "0"} {
    lappend core [string range $line [expr {$space + 1}] end]
  }
}
close $fd
set inst [$block findInst [lindex $core [expr {[llength $core] / 2}]]]
if {$inst eq "NULL"} {
  error "no middle flop found in the core chain"
}
[$inst findITerm SI] disconnect
puts "cut SI of [$inst getName]"
write_verilog $::env(SCAN_CUT_OUT)
