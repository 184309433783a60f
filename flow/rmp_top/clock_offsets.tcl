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

# mean clock arrival at the top's own registers, and their count
proc top_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "rmp_chan" || [string match fakeram* $cell]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

# offset of each partition's registers from the mean clock arrival at the top's own registers
proc partition_offsets {{quiet 0}} {
  global corner
  lassign [top_mean] top_mean count
  if {!$quiet} { puts [format "clock offsets: %d top registers, mean arrival %.1f ps" $count $top_mean] }

  set offsets {}
  foreach pin [get_pins u_chan*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set insertion [view_insertion build/rmp_chan/rmp_chan_[string tolower $corner].lib $slew]
    set offset [expr {$arrival + $insertion - [dict get $::view_clock_bias $corner] - $top_mean}]
    if {!$quiet} {
      puts [format "clock offsets: %s pin %.1f ps, slew %.1f ps, insertion %.1f ps, registers %+.1f ps from the top" \
        [get_full_name $pin] $arrival $slew $insertion $offset]
    }
    dict set offsets [get_name [get_cells -of_objects $pin]] $offset
  }
  return $offsets
}

# offsets at one corner, timed in a session of its own on a copy of the layout
# With several corners loaded, the partition views and the top's tree would mix them.
proc corner_offsets {corner_name copy} {
  global level
  set output [exec env LEVEL=$level PREVIOUS=$copy CORNERS=$corner_name {*}$::env(LAYOUT_TOOL) \
    -exit flow/rmp_top/clock_measure.tcl 2>@1]
  set offsets {}
  foreach line [split $output "\n"] {
    if {[regexp {^clock offsets: \d+ top registers, mean arrival ([-\d.]+) ps} $line -> mean]} {
      dict set offsets mean $mean
      puts "clock offsets: at $corner_name [string range $line 15 end]"
    }
    if {[regexp {^clock offsets: (\S+)/clk pin .* registers ([-+\d.]+) ps from the top} $line -> name offset]} {
      dict set offsets $name $offset
      puts "clock offsets: at $corner_name [string range $line 15 end]"
    }
  }
  if {[dict size $offsets] != 5} { error "clock offsets: no offsets at $corner_name from the measuring session" }
  return $offsets
}

# offsets at SS and at FF, each timed in a session of its own, printed side by side
proc report_offsets {stage} {
  global build_dir
  write_db $build_dir/${stage}_measure.odb
  set slow [corner_offsets SS ${stage}_measure]
  set fast [corner_offsets FF ${stage}_measure]
  file delete $build_dir/${stage}_measure.odb
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    puts [format "clock offsets: %s %s %+.1f ps at SS, %+.1f ps at FF" $stage $name [dict get $slow $name] \
      [dict get $fast $name]]
  }
  return [list $slow $fast]
}
