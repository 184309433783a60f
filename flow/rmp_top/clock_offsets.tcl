# Partition clock offsets

# read a partition's insertion delay from its view, at the slew on its clock pin
proc view_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $start]
  if {$start < 0 || $arc < 0} { error "clock offsets: no max_clock_tree_path on clk in $view" }
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set slew0 [lindex $slews $i]
  set slew1 [lindex $slews [expr {$i + 1}]]
  set delay0 [lindex $delays $i]
  set delay1 [lindex $delays [expr {$i + 1}]]
  return [expr {$delay0 + ($delay1 - $delay0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}

# offset of each partition's registers from the mean clock arrival at the top's own registers
proc partition_offsets {} {
  global corner
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "rmp_chan" || [string match fakeram* $cell]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock offsets: %d top registers, mean arrival %.1f ps" [llength $arrivals] $top_mean]

  set offsets {}
  foreach pin [get_pins u_chan*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set insertion [view_insertion build/rmp_chan/rmp_chan_[string tolower $corner].lib $slew]
    set offset [expr {$arrival + $insertion - $top_mean}]
    puts [format "clock offsets: %s pin %.1f ps, slew %.1f ps, insertion %.1f ps, registers %+.1f ps from the top" \
      [get_full_name $pin] $arrival $slew $insertion $offset]
    dict set offsets [get_name [get_cells -of_objects $pin]] $offset
  }
  return $offsets
}
