# Partition clock feed
source flow/rmp_top/clock_offsets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}

# take the partitions off the clock net and build the west end's tree alone
set clock_net [[$block findBTerm clk] getNet]
foreach name $partitions { [[$block findInst $name] findITerm clk] disconnect }
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# row orientation by height, and the height of the row that holds a point
set row_orients [dict create]
foreach row [$block getRows] { dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient] }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_base [[$block getCoreArea] yMin]

proc row_at {y} {
  global row_height row_base dbu
  return [expr {$row_base + int((round($y * $dbu) - $row_base) / $row_height) * $row_height}]
}

# make a feed cell at a point in um, in its island's fence if it has one, kept from repair
proc feed_cell {name master x y {island ""}} {
  global block db dbu row_orients site_width
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set row_y [row_at $y]
  $inst setOrient [dict get $row_orients $row_y]
  $inst setLocation [expr {(round($x * $dbu) / $site_width) * $site_width}] $row_y
  $inst setPlacementStatus PLACED
  if {$island ne ""} { [$block findGroup $island] addInst $inst }
  return $inst
}

# join a driver's output to loads by a new clock net
proc feed_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads { $load connect $net }
  return $net
}

# find the clock port, the partitions' clock pins and the islands
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set pin_y [dict create]
set pin_x [dict create]
foreach name $partitions {
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
  dict set pin_x $name [expr {$x / double($dbu)}]
  dict set pin_y $name [expr {$y / double($dbu)}]
}
set island_box [dict create]
foreach index {1 2 3} {
  set box [lindex [[$block findRegion island$index] getBoundaries] 0]
  dict set island_box $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set feed_y [dict get $pin_y u_chan0]

# place the trunk: root at the port, west halfway east, junction at the west end's east edge
set trunk_cell BUFx12f_ASAP7_75t_L
set step_cell $feed_step_cell
set trunk_width [expr {[[$db findMaster $trunk_cell] getWidth] / double($dbu)}]
set root [feed_cell clock_feed_root $trunk_cell [expr {$core_west + 1.0}] $port_y]
set west [feed_cell clock_feed_west $trunk_cell [expr {$west_end_east / 2.0}] $feed_y]
set junction [feed_cell clock_feed_junction $trunk_cell [expr {$west_end_east - 2 * $trunk_width - 0.5}] $feed_y]
set leaf0 [feed_cell clock_feed_leaf0 $trunk_cell [expr {$west_end_east - $trunk_width - 0.2}] $feed_y]
set trunks {}
set leaves [list $leaf0]
foreach index {1 2 3} {
  lassign [dict get $island_box $index] island_west island_east
  lappend trunks [feed_cell clock_feed_trunk$index $trunk_cell [expr {$island_west + 0.3}] $feed_y island$index]
  lappend leaves [feed_cell clock_feed_leaf$index $trunk_cell [expr {$island_east - $trunk_width}] $feed_y island$index]
}

# wire the feed: the root beside the tree's root on the port's net
[$root findITerm A] connect $clock_net
set nets {}
lappend nets [feed_net clock_feed_root_net $root [list [$west findITerm A]]]
lappend nets [feed_net clock_feed_west_net $west [list [$junction findITerm A]]]
lappend nets [feed_net clock_feed_junction_net $junction [list [$leaf0 findITerm A] [[lindex $trunks 0] findITerm A]]]
foreach index {1 2 3} {
  set loads [list [[lindex $leaves $index] findITerm A]]
  if {$index < 3} { lappend loads [[lindex $trunks $index] findITerm A] }
  lappend nets [feed_net clock_feed_trunk${index}_net [lindex $trunks [expr {$index - 1}]] $loads]
}
foreach name $partitions leaf $leaves {
  lappend nets [feed_net ${name}_clock $leaf [list [[$block findInst $name] findITerm clk]]]
}
foreach leaf $leaves name $partitions {
  set distance [expr {abs([lindex [[$leaf findITerm Y] getAvgXY] 1] / double($dbu) - [dict get $pin_x $name])}]
  puts [format "clock feed: %s %.1f um from %s/clk" [$leaf getName] $distance $name]
}

# put the feed's nets on their layers, with double spacing
# The router keeps no double width on M4 to M7 of this kit, whose cuts and width tables do not allow it, and then drops
# the spacing too (DRT-9973), so the rule asks for the spacing alone.
create_ndr -name clock_feed -spacing {M4:M7 *2}
foreach net $nets { assign_ndr -ndr clock_feed -net [$net getName] }
source flow/rmp_top/nets.tcl
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# time the layout at SS on global routes, with budgets from the tree's mean arrival
# Placement estimates put these clock nets at a third of their routed capacitance, and the feed's trunk at 23 ps a
# stage against 34 ps routed (runs top-k1 and top-k2), so the feed is sized on global routes.
proc time_feed {} {
  global_route
  estimate_parasitics -global_routing
}
detailed_placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_feed
set offsets [partition_offsets]

# add a delay step ahead of some pins, with the feed's rule
proc add_step {name loads location {island ""}} {
  global block step_cell
  set cell [insert_buffer -buffer_cell $step_cell -load_pins $loads -location $location -buffer_name $name \
    -net_name ${name}_net]
  set inst [$block findInst [get_full_name $cell]]
  if {$island ne ""} { [$block findGroup $island] addInst $inst }
  assign_ndr -ndr clock_feed -net [[[$inst findITerm Y] getNet] getName]
  return $inst
}

# where a partition's own steps stand: west end's east edge for u_chan0, its island's west side for the others
proc step_location {k} {
  global west_end_east trunk_width feed_y island_box
  if {$k == 0} { return [list [expr {$west_end_east - 2 * $trunk_width}] $feed_y ""] }
  return [list [expr {[lindex [dict get $island_box $k] 0] + $trunk_width + 1.0}] $feed_y island$k]
}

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

# measure one step and a second one ahead of a leaf by the change they make, then take them out again by hand
# The first step's change depends on where it stands on the trunk (12 to 17 ps in runs top-k4 and top-k5), while each
# further step adds the same, so the steps are counted with the second one's change. remove_buffers strips every
# buffer of the design, the tree's too, when its argument matches nothing.
set changes {}
set probes {}
foreach i {0 1} {
  lappend probes [add_step clock_feed_probe_$i [list clock_feed_leaf1/A] \
    [list [expr {[lindex [dict get $island_box 1] 0] + 2.0}] $feed_y] island1]
  time_feed
  lappend changes [expr {[dict get [partition_offsets 1] u_chan1] - [dict get $offsets u_chan1]}]
}
foreach probe [lreverse $probes] {
  set input [[$probe findITerm A] getNet]
  set output [[$probe findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $probe} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $probe
  odb::dbNet_destroy $output
}
set first_step [lindex $changes 0]
set leaf_step [expr {[lindex $changes 1] - [lindex $changes 0]}]
puts [format "clock feed: %s steps ahead of a leaf at SS, %.1f ps the first and %.1f ps each further one" $step_cell \
  $first_step $leaf_step]

# find the tree's root, the cells that the port drives beside the feed
set tree_roots [lmap term [$clock_net getITerms] {
  if {[$term getInst] eq $root} continue
  string cat [[$term getInst] getName] / [[$term getMTerm] getName]
}]
set port_spot [list [expr {$core_west + 3.0}] $port_y]

# delay the tree behind the port until even the latest partition needs a step of its own
# The partitions' own insertion delay alone nearly equals the top's tree, so even the nearest partition comes late
# through the feed. A step of its own on every partition lets the balance stage trim it either way. The first step
# also takes the port's wire off the tree, so each step is timed before the next.
set tree_count 0
time_feed
set offsets [partition_offsets 1]
while {[tcl::mathfunc::max {*}[dict values $offsets]] > $feed_aim - $leaf_step / 2} {
  if {$tree_count >= 24} { error "clock feed: the partitions stay late behind $tree_count steps ahead of the tree" }
  add_step clock_feed_delay_tree_$tree_count $tree_roots $port_spot
  incr tree_count
  time_feed
  set offsets [partition_offsets 1]
}
puts [format "clock feed: %d steps ahead of the tree, top's mean %.1f ps" $tree_count [lindex [top_mean] 0]]

# count the steps that bring each partition nearest the aim
# Steps shared by all partitions stand ahead of the junction, two fewer than the fewest any partition needs, so that
# every partition keeps two of its own that the sizing below and the balance stage may change (Megapode-RMP design
# review, Release 2.0 review, H2). The rest stand ahead of each leaf, at least one.
set counts [dict create]
dict for {name offset} $offsets {
  dict set counts $name [expr {max(1, round(($feed_aim - $offset) / $leaf_step))}]
}
set shared [expr {max(0, [tcl::mathfunc::min {*}[dict values $counts]] - 2)}]
for {set i 0} {$i < $shared} {incr i} {
  add_step clock_feed_delay_junction_$i [list clock_feed_junction/A] \
    [list [expr {$west_end_east - 3 * $trunk_width}] $feed_y]
}
foreach name $partitions {
  set k [string index $name end]
  lassign [step_location $k] x y island
  set location [list $x $y]
  for {set i 0} {$i < [dict get $counts $name] - $shared} {incr i} {
    add_step clock_feed_delay${k}_$i [list clock_feed_leaf$k/A] $location $island
  }
  puts [format "clock feed: %s %+.1f ps behind the delayed tree, %d steps (%d shared), foretold %+.1f ps" $name \
    [dict get $offsets $name] [dict get $counts $name] $shared \
    [expr {[dict get $offsets $name] + [dict get $counts $name] * $leaf_step}]]
}

# size the step next to each leaf to land nearer the aim than whole steps can
# Whole steps of about 17 ps at SS leave a partition up to 8.5 ps from the aim, more than the FF window allows (u_chan0
# at -0.6 ps at FF in flat timing of run grade-b1). A smaller cell in the step that drives the leaf adds a few ps, and
# one step more or fewer moves by a whole one, so each partition takes the pair that comes nearest the aim. Each size's
# change is measured with the steps of all partitions swapped at once, since a step's delay depends on its own cell
# and the leaf it drives, which are alike in every partition.
proc last_step {k} {
  global block
  set driver [[[[$block findInst clock_feed_leaf$k] findITerm A] getNet] getFirstOutput]
  return [$driver getInst]
}
proc swap_last_steps {master} {
  global db
  foreach k {0 1 2 3} { [last_step $k] swapMaster [$db findMaster $master] }
}
detailed_placement
time_feed
set base [partition_offsets 1]
set sizes [dict create $step_cell $base]
foreach master $feed_step_sizes {
  swap_last_steps $master
  time_feed
  dict set sizes $master [partition_offsets 1]
}
swap_last_steps $step_cell
foreach name $partitions {
  set k [string index $name end]
  set best {}
  foreach change {0 1 -1} {
    if {[llength [own_steps $k]] + $change < 1} continue
    dict for {master offsets} $sizes {
      set foretold [expr {[dict get $offsets $name] + $change * $leaf_step}]
      if {$best eq "" || abs($foretold - $feed_aim) < abs([lindex $best 2] - $feed_aim) - 0.05} {
        set best [list $change $master $foretold]
      }
    }
  }
  lassign $best change master foretold
  if {$change > 0} {
    add_step clock_feed_delay${k}_[llength [own_steps $k]] [list clock_feed_leaf$k/A] \
      [lrange [step_location $k] 0 1] [lindex [step_location $k] 2]
  } elseif {$change < 0} {
    set inst [last_step $k]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] eq $inst} continue
      $term disconnect
      $term connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  [last_step $k] swapMaster [$db findMaster $master]
  puts [format "clock feed: %s %+.1f ps with whole steps, %+d step and %s next to the leaf, foretold %+.1f ps" $name \
    [dict get $base $name] $change $master $foretold]
}

# keep the feed from repair, legalize it and time the result
set feed_cells [get_cells clock_feed_*]
set_dont_touch $feed_cells
foreach cell $feed_cells { set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] }
puts "clock feed: [llength $feed_cells] cells"
source flow/rmp_top/nets.tcl
detailed_placement
time_feed
partition_offsets
