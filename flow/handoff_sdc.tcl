# Hand-off constraints
source flow/stage.tcl
# the finished top, or another top build named by TOP_DIR
if {$level eq "rmp_top" && [info exists ::env(TOP_DIR)]} { set build_dir $::env(TOP_DIR) }
set mode $::env(MODE)
set out_dir build/handoff/$level
file mkdir $out_dir/work
set stem $level.$mode.[string tolower $corner]

# read the finished layout with the project's constraints, as sign-off times it
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# record every port's slack under the project's constraints
proc port_slacks {file_name} {
  set out [open $file_name w]
  set lines {}
  foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  puts $out [join [lsort -dictionary $lines] "\n"]
  close $out
}
port_slacks $out_dir/work/$stem.project.slacks

# write the constraints as the timer holds them
set written $out_dir/work/$stem.written.sdc
write_sdc -digits 4 $written

# replace each reference pin by its clock arrival at this corner
# A port delay against a reference pin counts from that pin's clock arrival, the late one for -max and the early one
# for -min, so an input delay grows by the arrival and an output delay shrinks by it.
set pattern {^(set_(input|output)_delay) ([-0-9.e]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved 0
set text {}
foreach line [split [read [open $written]] "\n"] {
  if {[string match "# generated-by*" $line] || [string match "# libraries*" $line]} continue
  if {![regexp $pattern $line -> command direction delay middle pin rest]} {
    if {[string match "*reference_pin*" $line]} { error "handoff sdc: unparsed line: $line" }
    lappend text $line
    continue
  }
  set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
  if {![string match "*-$side*" $middle] || [string match "*-clock_fall*" $middle]} {
    error "handoff sdc: unexpected edge or side: $line"
  }
  set arrival [get_property [get_pins $pin] arrival_${side}_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} { error "handoff sdc: no clock arrival at $pin" }
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set plain [expr {$delay + $sign * $arrival}]
  lappend text [format "%s %.3f %s %s" $command $plain $middle $rest]
  dict set references $pin $side $arrival
  incr resolved
}

set out [open $out_dir/work/$stem.resolved.sdc w]
puts $out "# $level, mode $mode, corner $corner"
puts $out "# Port delays count from the ideal clock edge at the clock port. They were resolved on the finished layout from"
puts $out "# the project's constraints, where they count from a register's clock arrival:"
dict for {pin sides} $references {
  puts $out [format "#   %s: %.3f ps late, %.3f ps early" $pin [dict get $sides max] [dict get $sides min]]
}
puts $out [join $text "\n"]
close $out
puts "handoff sdc: wrote $out_dir/work/$stem.resolved.sdc, $resolved port delays resolved"
