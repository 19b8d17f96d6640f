# Yosys synthesis for every level: yosys -c synth/synth.tcl, settings from the environment
yosys -import
package require json

proc fail {tag message} {
  puts stderr "SYNTH FAIL $tag: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail SETUP "$name is not set"
  }
  return $default
}

proc base_name {module} {
  return [lindex [split [string trimleft $module \\] \$] 0]
}

proc select_count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}

proc module_list {} {
  return [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
}

# design description
set design_file [setting SYNTH_DESIGN]
set out [setting SYNTH_OUT]
set estimate [setting SYNTH_ESTIMATE]
set defines [setting SYNTH_DEFINES none]
set vt_list [setting SYNTH_VT "LVT RVT SLVT"]
set slvt_limit_pct [setting SYNTH_SLVT_LIMIT_PCT 32]
file mkdir $out
file delete $out/synth.v

set fd [open $design_file]
set design [json::json2dict [read $fd]]
close $fd
set top [dict get $design top]
set files [dict get $design files]
set macros [dict get $design macros]
set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}
# Sizes come from rbp_pkg's macros, so a run at another size defines them
set define_args {}
if {$defines ne "none"} {
  foreach definition $defines {
    lappend define_args -D $definition
  }
}

# libraries at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]
set cell_libs {}
foreach vt $vt_list {
  foreach group {INVBUF_*_SS_nldm_220122.lib.gz AO_*_SS_nldm_211120.lib.gz OA_*_SS_nldm_211120.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    lappend cell_libs [glob $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
set macro_libs {}
foreach macro $macros {
  if {[file exists $lib_dir/$macro.lib]} {
    lappend macro_libs $lib_dir/$macro.lib
    read_liberty -lib $lib_dir/$macro.lib
  }
}

# Cells that the mapper must not pick. DFFHQx4 has no scan twin, so the later
# swap to SDFH would fail on it; clock gates come only from the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFLQ* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Elaboration
# Unresolved references stop slang with "unknown module"; we look for that
# line in the captured log instead of trusting the exit status alone
# (Elaboration and Linking, section 3, Read what the tool says).
set elaboration_log $out/elaboration.log
set read_args [concat --keep-hierarchy $include_args $define_args $files]
if {[catch {tee -q -o $elaboration_log read_slang {*}$read_args} message]} {
  set fd [open $elaboration_log]
  set unresolved [lsort -unique [regexp -all -inline -- {unknown module '[^']+'} [read $fd]]]
  close $fd
  if {[llength $unresolved]} {
    fail UNRESOLVED "[llength $unresolved] reference(s) left unresolved after elaboration: [join $unresolved {, }]"
  }
  fail ELABORATION "read_slang failed, see $elaboration_log"
}

# Every instance must resolve to RTL, a cell of the kit or a listed macro. A
# module that arrives empty with the blackbox attribute is the placeholder
# that hides a missing block (Elaboration and Linking, section 2, The black box).
set placeholders {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:blackbox]] "\n"] {
  if {$module eq ""} {
    continue
  }
  set name [base_name $module]
  if {[lsearch -exact $macros $name] < 0 && ![string match *_ASAP7_75t_* $name]} {
    lappend placeholders $name
  }
}
if {[llength $placeholders]} {
  fail UNRESOLVED "black box module(s) that are no listed macro: [join [lsort -unique $placeholders] {, }]"
}

# Modules read against modules kept
# slang elaborates each module that nothing instantiates as a top of its own,
# so the hierarchy pass is what drops an unused one ("Removing unused module";
# Yosys: empty design after synthesis, section 3.1, module survival follows
# the instantiation edges). We compare the lists rather than read the log, and
# take the defined modules from the sources too, which also catches one that
# elaboration never reached (Elaboration and Linking, section 4, Catching it
# before elaboration).
set read_modules {}
foreach module [module_list] {
  lappend read_modules [base_name $module]
}
set read_modules [lsort -unique $read_modules]
set defined {}
foreach file $files {
  set fd [open $file]
  foreach {match name} [regexp -all -line -inline {^\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)} [read $fd]] {
    lappend defined $name
  }
  close $fd
}
set defined [lsort -unique $defined]

tee -q -o $out/hierarchy.log hierarchy -check -top $top

set kept {}
foreach module [module_list] {
  lappend kept [base_name $module]
}
set kept [lsort -unique $kept]
set removed {}
foreach name [lsort -unique [concat $read_modules $defined]] {
  if {[lsearch -exact $kept $name] < 0} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  fail UNUSED "[llength $removed] module(s) read but removed as unused by hierarchy -top $top: [join $removed {, }]"
}
puts "elaborated: [llength $kept] module(s) kept of [llength $defined] defined, top $top"

# Hardened blocks
# A listed macro that the RTL defines is a block hardened at its own level:
# its copies become instances of one black box with the ports of its RTL.
set blocks {}
foreach name $macros {
  set copies {}
  foreach module [module_list] {
    if {[base_name $module] eq $name} {
      lappend copies $module
    }
  }
  if {![llength $copies]} {
    continue
  }
  lappend blocks $name
  set first [lindex $copies 0]
  foreach module $copies {
    chtype -map $module $name
  }
  if {$first ne $name} {
    yosys rename $first $name
  }
  blackbox $name
  foreach module [lrange $copies 1 end] {
    if {$module ne $name} {
      delete =$module
    }
  }
}
hierarchy -top $top

# Nets kept for ECOs
# Each listed wire (module/wire, wildcards allowed) stays a net of its own through
# flattening and ABC, so that a later revision can tap it with a gate or two instead of a
# copy of the logic around it. A kept wire that aliases another kept one costs a buffer.
set keep_wires [setting SYNTH_KEEP_WIRES none]
if {$keep_wires ne "none"} {
  set kept_wires 0
  foreach entry $keep_wires {
    lassign [split $entry /] keep_module keep_wire
    set found 0
    foreach module [module_list] {
      if {[base_name $module] eq $keep_module} {
        incr found
        set selection "=[string trimleft $module \\]/w:$keep_wire"
        set count [select_count $selection]
        if {$count == 0} {
          fail SETUP "no wire $keep_wire in $keep_module to keep"
        }
        setattr -set keep 1 $selection
        incr kept_wires $count
      }
    }
    if {$found == 0} {
      fail SETUP "no module $keep_module to keep $keep_wire in"
    }
  }
  puts "kept: $kept_wires wire(s) of $keep_wires"
}

# Coarse synthesis
# The adders stay out of the kit's full-adder map and go to ABC whole, with
# the carry look-ahead from the flow's Kogge-Stone map.
synth -flatten -top $top -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

if {[select_count t:\$*latch* t:\$_DLATCH*] > 0} {
  fail LATCH "the RTL infers latches"
}

# Flops keep their register names for the equivalence proofs
splitnets
yosys rename -wire t:\$_*DFF* t:\$*dff*

# Flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic at 1 GHz
# ABC's speed script over LVT, RVT and SLVT, LVT first so that flops, ties and
# buffers are LVT. On ASAP7 this mix met 800 ps after the tree with about 16%
# SLVT, where the delay-mapping area script reached 715 ps with 36% SLVT,
# over the 32% limit.
set constraint_file $out/abc.constr
set fd [open $constraint_file w]
puts $fd "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $fd "set_load 3.898"
close $fd
set abc_lib_args {}
foreach lib $cell_libs {
  lappend abc_lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_lib_args {*}$dont_use_args -constr $constraint_file -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_tag H -locell TIELOx1_ASAP7_75t_$primary_tag L
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y
check -assert -mapped

# Cell counts
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_args
proc count {pattern} {
  return [select_count $::top/t:$pattern]
}
set all [select_count $top/c:*]
set flops [expr {[count DFF*] + [count SDF*] + [count ASYNC_DFF*]}]
set gates [count ICG*]
set buffers [expr {[count BUF*] + [count HB*]}]
set ties [count TIE*]
set macro_count 0
set block_count 0
foreach name $macros {
  if {[lsearch -exact $blocks $name] >= 0} {
    incr block_count [count $name]
  } else {
    incr macro_count [count $name]
  }
}
set std_cells [expr {$all - $macro_count - $block_count}]
set logic_cells [expr {$std_cells - $buffers - $ties}]
set slvt [count *_ASAP7_75t_SL]
set lvt [count *_ASAP7_75t_L]
set rvt [count *_ASAP7_75t_R]
set fd [open $out/stat.txt]
set stat_text [read $fd]
close $fd
if {![regexp {Chip area for top module '[^']*':\s+([0-9.]+)} $stat_text -> chip_area]} {
  if {![regexp {Chip area for module '[^']*':\s+([0-9.]+)} $stat_text -> chip_area]} {
    fail REPORT "no chip area in $out/stat.txt"
  }
}
set macro_area 0.0
foreach lib $macro_libs {
  set name [file rootname [file tail $lib]]
  set fd [open $lib]
  regexp {\marea\s*:\s*([0-9.]+)} [read $fd] -> area
  close $fd
  set macro_area [expr {$macro_area + [count $name] * $area}]
}
set slvt_pct [expr {$std_cells ? 100.0 * $slvt / $std_cells : 0.0}]

set fd [open $out/cells.txt w]
puts $fd [format "%-14s %s" design $top]
puts $fd [format "%-14s %s" defines $defines]
puts $fd [format "%-14s %s" vt $vt_list]
puts $fd [format "%-14s %d" estimate $estimate]
puts $fd [format "%-14s %d" logic_cells $logic_cells]
puts $fd [format "%-14s %d" std_cells $std_cells]
puts $fd [format "%-14s %d" flops $flops]
puts $fd [format "%-14s %d" clock_gates $gates]
puts $fd [format "%-14s %d" buffers $buffers]
puts $fd [format "%-14s %d" ties $ties]
puts $fd [format "%-14s %d" macros $macro_count]
puts $fd [format "%-14s %d %s" blocks $block_count $blocks]
puts $fd [format "%-14s %d %d %d" lvt_rvt_slvt $lvt $rvt $slvt]
puts $fd [format "%-14s %.1f" slvt_pct $slvt_pct]
puts $fd [format "%-14s %.1f" cell_area_um2 [expr {$chip_area - $macro_area}]]
puts $fd [format "%-14s %.1f" macro_area_um2 $macro_area]
close $fd
puts [exec cat $out/cells.txt]

# Size against the estimate
# A netlist far below its estimate has lost logic to a black box or to
# constant folding; the module names survive while the cells go (Elaboration
# and Linking, section 5, Then verify what you got; Yosys: empty design after
# synthesis, section 3.2, a hollow module).
if {$logic_cells < $estimate / 2} {
  fail SIZE "$top synthesized to $logic_cells logic cells, under half its estimate of $estimate"
}
if {$slvt_pct > $slvt_limit_pct} {
  fail SLVT [format "%.1f%% of %s's cells are SLVT, over %s%%" $slvt_pct $top $slvt_limit_pct]
}
write_verilog -noexpr -nohex -nodec $out/synth.v
puts "SYNTH PASS $top"
