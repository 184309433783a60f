# Clock sinks of a level, by branch
# Reads a saved stage (PREVIOUS) with the extracted SPEF of a finished level, at the corner loaded, and lists the late
# rising clock arrival at every flop's clock pin of clk: a histogram, the spread by the depth of the tree and by
# whether a clock gate lies on the branch, the spread by leaf driver, and the whole clock path of the earliest and the
# latest flops. A report, not a check: it judges nothing.
# Run from the repository's root: make report-clock-sinks (the finished top at SS and FF, into build/reports/).
source flow/stage.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$::env(PREVIOUS) eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# the driving instance of a net, or the port's name
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# the chain of cells from the clock port to an instance's clock input, port side first
proc chain_of {inst clock_term} {
  set chain {}
  set net [$clock_term getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set chain [linsert $chain 0 $driver]
    set next "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK" || \
          ([$term isInputSignal] && [[$term getMTerm] getName] in {A CLK})} {
        set next [$term getNet]
        break
      }
    }
    set net $next
  }
  return $chain
}

proc arrival_at {pin_name} {
  set pin [get_pins $pin_name]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} { return "" }
  return $value
}

set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} continue
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  set name [$inst getName]
  set arrival [arrival_at $name/CLK]
  if {$arrival eq ""} continue
  set pin [get_pins $name/CLK]
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
  set chain [chain_of $inst $clock_term]
  set gated [expr {[llength [lsearch -all -inline [lmap cell $chain { [$cell getMaster] getName }] ICG*]] > 0}]
  lappend sinks [list $arrival $name [llength $chain] $gated [[lindex $chain end] getName] $chain]
}
if {![llength $sinks]} {
  puts "clock sinks: no flop of clk timed"
  exit 1
}
set sinks [lsort -real -index 0 $sinks]
set times [lmap sink $sinks { lindex $sink 0 }]
set low [lindex $times 0]
set high [lindex $times end]
puts [format "clock sinks: %s %s at %s, %d flops of clk, %.1f to %.1f ps, spread %.1f ps" $level $::env(PREVIOUS) \
  $corner [llength $sinks] $low $high [expr {$high - $low}]]

# histogram in 5 ps bins
set bins {}
foreach time $times {
  set bin [expr {int(floor($time / 5.0)) * 5}]
  dict incr bins $bin
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "clock sinks: bin %4d to %4d ps %6d flops" $bin [expr {$bin + 5}] [dict get $bins $bin]]
}

# by depth and gate
proc spread {label entries} {
  set values [lmap entry $entries { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock sinks: %-34s %6d flops, %.1f to %.1f ps, mean %.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
set groups {}
foreach sink $sinks {
  lassign $sink arrival name depth gated leaf
  dict lappend groups "depth $depth, [expr {$gated ? {gated} : {free}}]" $sink
}
foreach key [lsort [dict keys $groups]] { spread $key [dict get $groups $key] }

# leaf drivers with the earliest and the latest mean arrival
set leaves {}
foreach sink $sinks { dict lappend leaves [lindex $sink 4] $sink }
set means {}
dict for {leaf entries} $leaves {
  set values [lmap entry $entries { lindex $entry 0 }]
  lappend means [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $leaf [llength $values]]
}
set means [lsort -real -index 0 $means]
puts "clock sinks: [llength $means] leaf drivers"
foreach entry [concat [lrange $means 0 4] [lrange $means end-4 end]] {
  lassign $entry mean leaf count
  set inst [$block findInst $leaf]
  set box [$inst getBBox]
  puts [format "clock sinks: leaf %-40s %-22s %4d flops, mean %.1f ps, at %.1f %.1f um" $leaf \
    [[$inst getMaster] getName] $count $mean [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  puts "clock sinks:   flops [join [lmap entry [lrange [dict get $leaves $leaf] 0 3] { lindex $entry 1 }] {, }]"
}

# the whole path of the earliest and the latest flops
foreach sink [concat [lrange $sinks 0 2] [lrange $sinks end-2 end]] {
  lassign $sink arrival name depth gated leaf chain
  puts [format "clock sinks: path to %s, %.1f ps" $name $arrival]
  foreach cell $chain {
    set cell_name [$cell getName]
    set out ""
    foreach term [$cell getITerms] {
      if {[$term isOutputSignal]} { set out [$term getMTerm] ; break }
    }
    set box [$cell getBBox]
    puts [format "clock sinks:   %-44s %-22s out %6s ps at %.1f %.1f um" $cell_name [[$cell getMaster] getName] \
      [format %.1f [arrival_at $cell_name/[$out getName]]] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
}

# clock gates with the latest mean arrival of their flops, and how far their flops stand from the gate
set gates {}
foreach sink $sinks {
  lassign $sink arrival name depth gated leaf chain
  foreach cell $chain {
    if {[string match ICG* [[$cell getMaster] getName]]} { dict lappend gates [$cell getName] $sink }
  }
}
set rows {}
set far_flops 0
set far_gates 0
dict for {gate entries} $gates {
  set box [[$block findInst $gate] getBBox]
  set gx [expr {[$box xMin] / 1000.0}]
  set gy [expr {[$box yMin] / 1000.0}]
  set values {}
  set distances {}
  set far 0
  foreach entry $entries {
    lappend values [lindex $entry 0]
    set flop_box [[$block findInst [string map {\\ {}} [lindex $entry 1]]] getBBox]
    set distance [expr {abs([$flop_box xMin] / 1000.0 - $gx) + abs([$flop_box yMin] / 1000.0 - $gy)}]
    lappend distances $distance
    if {$distance > 20.0} { incr far }
  }
  incr far_flops $far
  if {$far} { incr far_gates }
  lappend rows [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $gate [llength $values] \
    [tcl::mathfunc::max {*}$values] $gx $gy [tcl::mathfunc::max {*}$distances] $far]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts [format "clock sinks: %d clock gates; %d flops of %d gates stand over 20 um (Manhattan) from their gate" \
  [llength $rows] $far_flops $far_gates]
foreach row [lrange $rows 0 9] {
  lassign $row mean gate count latest gx gy farthest far
  puts [format "clock sinks: gate %-48s %3d flops, mean %.1f ps, latest %.1f, at %.1f %.1f um, farthest flop %.1f um, %d over 20 um" \
    $gate $count $mean $latest $gx $gy $farthest $far]
}
