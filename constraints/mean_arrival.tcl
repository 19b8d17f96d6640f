# at_mean_arrival and mean_clock_arrival, from the sign-off tool's own SDC helper

set signoff_command [auto_execok signoff]
if {$signoff_command eq ""} {
  error "signoff is not on PATH, so its SDC helper can't be found"
}
set signoff_command [file normalize [lindex $signoff_command 0]]
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file normalize [file join [file dirname $signoff_command] [file readlink $signoff_command]]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
