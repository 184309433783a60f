# Hand-off timing view
# One corner a session, so that no view takes another corner's delays.
set level $::env(LEVEL)
set mode $::env(MODE)
set out_dir build/handoff/$level
file mkdir $out_dir/work
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}

# the finished top, or another top build named by TOP_DIR
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/rmp_top"}]
set level_dir [expr {$level eq "rmp_top" ? $top_dir : "build/$level"}]

# time the view without the ports' driving cells, which the chip supplies itself
# A mode's view file gives its hold exceptions to inner pins again in a form that the view writer keeps (it leaves out
# exceptions given with -to), so those lines of the mode's constraints are replaced by it.
set views_sdc $out_dir/work/views.$mode.sdc
set view_only constraints/$level.$mode.view.sdc
set replace [file exists $view_only]
set out [open $views_sdc w]
foreach line [split [read [open constraints/$level.$mode.sdc]] "\n"] {
  if {[string match "set_driving_cell*" $line]} continue
  if {$replace && [string match {set_false_path -hold * -to \[get_pins *} $line]} continue
  puts $out $line
}
if {$replace} { puts $out [read [open $view_only]] }
close $out

# read the finished partition alone, or both levels' netlists with the hierarchy kept
source flow/libs.tcl
# func views are named LEVEL_CORNER, those of other modes LEVEL.MODE_CORNER
set view [expr {$mode eq "func" ? "${level}_[string tolower $corner]" : "$level.${mode}_[string tolower $corner]"}]
if {$level eq "rmp_chan"} {
  read_db build/rmp_chan/final.odb
} else {
  read_verilog build/rmp_chan/final.v
  read_verilog $top_dir/final.v
  link_design -hier rmp_top
}
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# The partitions' SRAMs have a typical view only and get the same doubled derate as at their own level.
if {$level eq "rmp_top"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
}

# annotate the extracted wires, each partition copy under its instance
read_spef $level_dir/final.spef
if {$level eq "rmp_top"} {
  foreach partition $partitions { read_spef -path $partition build/rmp_chan/final.spef }
}

# refuse a view with loaded nets left unannotated
# Some adder outputs (CON) drive nothing, and need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "handoff view: unparsed annotation report" }
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "handoff view: unparsed annotation line: $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
}
if {$bare} { error "handoff view: $bare drivers of loaded nets have no parasitics" }
puts "handoff view: every loaded net of $level annotated, mode $mode at $corner"

# record the clock insertion delay to the registers
set out [open $out_dir/work/clocks.$mode.[string tolower $corner].txt w]
foreach clock [all_clocks] {
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    set group [expr {$owner in $partitions ? $owner : "top"}]
    foreach side {max min} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {$arrival ne "" && abs($arrival) < 1e6} { dict lappend groups $group,$side $arrival }
    }
  }
  dict for {key times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%s %s %d %.1f %.1f %.1f" [get_name $clock] $key [llength $times] [tcl::mathfunc::min {*}$times] $mean \
      [tcl::mathfunc::max {*}$times]]
  }
}
close $out

write_timing_model -library_name [string map {. _} $view] $out_dir/$view.lib
puts "handoff view: wrote $out_dir/$view.lib"
