# Worst paths by kind and unit
# Reads a saved stage (PREVIOUS) and lists the worst setup slack of each kind of path and pair of units, at the
# corner loaded. Clocks are propagated once the stage has a tree.
source flow/stage.tcl

set tree_stages {clock_tree route clock_balance final}
if {$::env(PREVIOUS) in $tree_stages} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {$::env(PREVIOUS) in {route clock_balance final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# the unit of a pin: its instance's module path without the port index, or the port's bus name
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*} [get_full_name $pin] {}]"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "rmp_chan"} { return "partition [get_full_name $cell]" }
  if {[string match fakeram* $master]} { return "SRAM [get_full_name $cell]" }
  set name [regsub -all {g_port\[\d\]\.} [get_full_name $cell] {}]
  set parts [split $name ./]
  if {[llength $parts] < 2} { return "top glue" }
  return [lindex $parts 0]
}

# the kind of a path from what its ends are
proc path_kind {start end} {
  set kinds {}
  foreach unit [list $start $end] {
    switch -glob $unit {
      "partition *" { return "crossing bus" }
      "port *" { lappend kinds port }
      "SRAM *" { lappend kinds SRAM }
    }
  }
  if {"SRAM" in $kinds} { return "SRAM" }
  if {[string match "port *" $start]} { return "input port" }
  if {[string match "port *" $end]} { return "output port" }
  return "register to register"
}

# collect the worst path of each endpoint
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 3000}]
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [pin_unit [get_property $path startpoint]]
  set end [pin_unit [get_property $path endpoint]]
  set clock none
  if {![catch {get_property $path endpoint_clock} end_clock] && $end_clock ne ""} {
    set clock [get_property $end_clock full_name]
  }
  set key [list [path_kind $start $end] $start $end $clock]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# print the pairs, worst first
set rows {}
dict for {key value} $worst { lappend rows [concat $value $key] }
set out [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/$::env(PREVIOUS).paths.txt"}]
set file [open $out w]
puts $file [format "# worst setup slack by kind and unit, %s at %s, %s clocks" $level $corner \
  [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]]
puts $file [format "%-9s %-22s %-28s %-28s %-6s %s" slack kind from to clock "worst path"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack start_pin end_pin kind start end clock
  puts $file [format "%9.1f %-22s %-28s %-28s %-6s %s -> %s" $slack $kind $start $end $clock $start_pin $end_pin]
}
close $file
puts "path report: [llength $rows] kinds and unit pairs in $out"
