# Bad input for own-flat in shift mode, sourced after the constraints: one leaf clock gate
# of the top gets its enable held at 0, so the registers behind it have no clock, and the
# clocked item must name them.

set gate ""
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set gate $cell
    break
  }
}
if {$gate eq ""} {
  error "the top has no clock gate of its own"
}
set_case_analysis 0 [get_pins [get_full_name $gate]/ENA]
puts "case: closed [get_full_name $gate]"
