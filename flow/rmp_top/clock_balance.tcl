# Partition clock trim
source flow/stage.tcl
source flow/rmp_top/clock_offsets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
define_process_corner -ext_model_index 0 nominal

# measure the routed offsets
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
lassign [report_offsets clock_balance] slow fast

# a partition's own delay steps, from the trunk to its leaf
proc own_steps {k} {
  global block
  set steps {}
  set driver [[[[$block findInst clock_feed_leaf$k] findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_feed_delay${k}_* [[$driver getInst] getName]]} {
    set steps [linsert $steps 0 [[$driver getInst] getName]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $steps
}

# time one delay step at SS as the time between two steps of a partition's own chain, and at FF by the ratio of the
# top's means
set gaps {}
foreach k {0 1 2 3} {
  set chain [concat [own_steps $k] clock_feed_leaf$k]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lappend gaps [expr {[get_property [get_pins [lindex $chain $i]/A] arrival_max_rise] \
      - [get_property [get_pins [lindex $chain [expr {$i - 1}]]/A] arrival_max_rise]}]
  }
}
if {![llength $gaps]} { error "clock balance: no partition has two steps to time one by" }
set slow_step [lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]]
set fast_step [expr {$slow_step * [dict get $fast mean] / [dict get $slow mean]}]
puts [format "clock balance: one step %.1f ps at SS, about %.1f ps at FF" $slow_step $fast_step]

# how far an offset lies outside its window, and how far inside the nearest edge
proc excess {offset window} {
  lassign $window low high
  return [expr {max(0.0, $low - $offset, $offset - $high)}]
}
proc inside {offset window} {
  lassign $window low high
  return [expr {min($offset - $low, $high - $offset)}]
}

# the cell that drives a partition's leaf, and a cell's master changed with its wires taken up for routing again
proc last_step {k} {
  global block
  return [[[[[$block findInst clock_feed_leaf$k] findITerm A] getNet] getFirstOutput] getInst]
}
proc resize {inst master {reroute 1}} {
  global db
  if {[[$inst getMaster] getName] eq $master} return
  $inst setDoNotTouch 0
  $inst swapMaster [$db findMaster $master]
  $inst setDoNotTouch 1
  if {!$reroute} return
  foreach term {A Y} {
    set net [[$inst findITerm $term] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# the partitions outside their windows
set outside {}
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  set miss [expr {[excess [dict get $slow $name] $trim_window_ss] + [excess [dict get $fast $name] $trim_window_ff]}]
  puts [format "clock balance: %s %+.1f ps at SS, %+.1f ps at FF%s" $name [dict get $slow $name] [dict get $fast $name] \
    [expr {$miss > 0 ? [format ", %.1f ps outside its windows" $miss] : ""}]]
  if {$miss > 0} { lappend outside $name }
}

# measure, for an outside partition, each size of the cell next to its leaf on the routed wires
# The feed sized that cell on estimated wires; the sizes lie about 3 to 11 ps apart at SS where a whole step is about
# 17, so a trim by size and steps lands within a few ps (Megapode-RMP design review, Release 2.0 review, H1 and H2).
# All four partitions' cells take each size at once, since each measures its own path.
set db [ord::get_db]
set sizes [dict create]
if {[llength $outside]} {
  set kept [dict create]
  foreach k {0 1 2 3} { dict set kept $k [[[last_step $k] getMaster] getName] }
  foreach master [concat $feed_step_cell $feed_step_sizes] {
    foreach k {0 1 2 3} {
      if {[string match clock_feed_delay${k}_* [[last_step $k] getName]]} { resize [last_step $k] $master 0 }
    }
    dict set sizes $master [report_offsets clock_balance_[lindex [split $master _] 0]]
  }
  foreach k {0 1 2 3} { resize [last_step $k] [dict get $kept $k] 0 }
}

# choose each outside partition's trim: the size and the steps, at most $trim_steps, that leave it deepest inside both
# windows, the fewest changes first
# The feed's steps were set on estimated wires. A partition that needs more than this points to a fault of the feed or
# its estimate, which is mended there and not here. A partition may lose all its own steps only with the cell next to
# the leaf kept as it is, since the trunk then drives the leaf.
set trims [dict create]
foreach name $outside {
  set k [string index $name end]
  set own [llength [own_steps $k]]
  set keep [dict get $kept $k]
  set best {}
  foreach master [concat $keep [lsearch -all -inline -not -exact [concat $feed_step_cell $feed_step_sizes] $keep]] {
    lassign [dict get $sizes $master] slow_size fast_size
    foreach steps {0 1 -1 2 -2} {
      if {abs($steps) > $trim_steps || $own + $steps < 0 || ($own + $steps == 0 && $master ne $keep)} continue
      set ss [expr {[dict get $slow_size $name] + $steps * $slow_step}]
      set ff [expr {[dict get $fast_size $name] + $steps * $fast_step}]
      set score [expr {-1000.0 * ([excess $ss $trim_window_ss] + [excess $ff $trim_window_ff]) \
        + min([inside $ss $trim_window_ss], [inside $ff $trim_window_ff])}]
      if {$best eq "" || $score > [lindex $best 0] + 0.5} { set best [list $score $steps $master $ss $ff] }
    }
  }
  lassign $best score steps master ss ff
  dict set trims $name [list $steps $master]
  puts [format "clock balance: %s trim %+d steps, %s next to the leaf, foretold %+.1f ps at SS and %+.1f ps at FF" \
    $name $steps $master $ss $ff]
}

if {[dict size $trims]} {
  # open the routing for edits and free the rows
  global_route -start_incremental
  remove_fillers

  dict for {name trim} $trims {
    lassign $trim steps master
    set k [string index $name end]
    set leaf [get_cells clock_feed_leaf$k]
    set own [own_steps $k]
    lassign [[$block findInst clock_feed_leaf$k] getLocation] x y
    set location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
    set group [[$block findInst clock_feed_leaf$k] getGroup]

    # add steps ahead of the leaf, the cell that drove it back at the step's size
    unset_dont_touch $leaf
    unset_dont_touch [get_nets -of_objects [get_pins clock_feed_leaf$k/A]]
    if {$steps > 0 && [llength $own]} { resize [$block findInst [lindex $own end]] $feed_step_cell }
    for {set i 0} {$i < $steps} {incr i} {
      set index [expr {[llength $own] + $i}]
      set cell [insert_buffer -buffer_cell $feed_step_cell -load_pins [list clock_feed_leaf$k/A] -location $location \
        -buffer_name clock_feed_delay${k}_$index -net_name clock_feed_delay${k}_${index}_net]
      set inst [$block findInst [get_full_name $cell]]
      if {$group ne "NULL"} { $group addInst $inst }
      set net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      assign_ndr -ndr clock_feed -net [get_full_name $net]
      set_dont_touch $cell
      set_dont_touch $net
    }

    # or take the partition's own steps out, last first
    for {set i 0} {$i < -$steps} {incr i} {
      set inst [$block findInst [lindex $own end-$i]]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach object [list $inst $input $output] { $object setDoNotTouch 0 }
      foreach term [$output getITerms] {
        if {[$term getInst] eq $inst} continue
        $term disconnect
        $term connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
      $input setDoNotTouch 1
    }

    # size the cell next to the leaf
    if {[string match clock_feed_delay${k}_* [[last_step $k] getName]]} { resize [last_step $k] $master }
    set_dont_touch $leaf
    set_dont_touch [get_nets -of_objects [get_pins clock_feed_leaf$k/A]]
    puts [format "clock balance: %s trimmed by %+d steps, %s next to the leaf" $name $steps $master]
  }
  # place the new steps and route the changed nets
  source flow/rmp_top/nets.tcl
  detailed_placement
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build_dir/clock_balance_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 0

  # measure again on the routed wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  lassign [report_offsets clock_balance] slow fast
}

foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  puts [format "clock balance: %s ends %+.1f ps from the top at SS and %+.1f ps at FF" $name [dict get $slow $name] \
    [dict get $fast $name]]
}

# report the bus nets' transitions at their far pins
set bus_nets [dict create]
foreach pin [get_pins -of_objects [get_cells u_chan*]] {
  if {[regexp {/(req_|cfg_|cpl)} [get_full_name $pin]]} { dict set bus_nets [get_full_name [get_nets -of_objects $pin]] 1 }
}
foreach pin [get_pins -quiet bus_repeater_*/A] { dict set bus_nets [get_full_name [get_nets -of_objects $pin]] 1 }
set worst {0 none}
set over 0
foreach name [dict keys $bus_nets] {
  set far {0 none}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $far 0]} { set far [list $slew [get_full_name $pin]] }
  }
  if {[lindex $far 0] > $bus_slew_limit} { incr over }
  if {[lindex $far 0] > [lindex $worst 0]} { set worst $far }
}
puts [format "clock balance: %d bus nets, worst transition %.1f ps at %s, %d over %g ps" [dict size $bus_nets] \
  {*}$worst $over $bus_slew_limit]
report_stage clock_balance
report_worst_slack -min -digits 1 >> $build_dir/clock_balance.timing.rpt
puts "stage: clock_balance worst hold slack [format %.1f [sta::worst_slack -min]] ps"
set violations 0
if {[file exists $build_dir/clock_balance_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/clock_balance_drc.rpt]]]]
}
puts "stage: clock_balance $violations router violations"

save_stage clock_balance
