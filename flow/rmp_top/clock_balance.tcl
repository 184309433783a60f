# Partition clock balance
# Routed wires into the partitions run 50 to 80 ps slower than the tree builder foretells them at SS, so each
# partition's clock pin is delayed here, on the extracted layout, until its registers meet the top's mean. The long
# wires take the same time at every corner while cells speed up at FF, so a partition balanced at SS alone comes late
# at FF (+39 ps on u_chan3 in run top-g4). Each round therefore measures both corners, FF in a session of its own,
# and delays a partition by the amount that centres its SS and FF offsets on the top's mean.
source flow/stage.tcl
source flow/rmp_top/clock_offsets.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
define_process_corner -ext_model_index 0 nominal

# wide wires for the partitions' own clock drivers
# The unrepeated wire into a far partition takes the same time at both corners, while the top's tree speeds up at FF
# with its cells, so the wire's delay spreads the partition's SS and FF offsets apart.
lassign $balance_wire layers width spacing
create_ndr -name partition_clock -width [list $layers $width] -spacing [list $layers $spacing]

# measure the offsets at FF on a copy of the layout as it stands
proc fast_offsets {} {
  global build_dir level
  write_db $build_dir/clock_balance_measure.odb
  set output [exec env LEVEL=$level PREVIOUS=clock_balance_measure CORNERS=FF {*}$::env(LAYOUT_TOOL) \
    -exit flow/rmp_top/clock_measure.tcl 2>@1]
  set offsets {}
  foreach line [split $output "\n"] {
    if {[regexp {^clock offsets: \d+ top registers, mean arrival ([-\d.]+) ps} $line -> mean]} {
      dict set offsets mean $mean
    }
    if {[regexp {^clock offsets: (\S+)/clk pin .* registers ([-+\d.]+) ps from the top} $line -> name offset]} {
      dict set offsets $name $offset
      puts "clock balance: at FF $line"
    }
  }
  if {[dict size $offsets] != 5} { error "clock balance: no offsets at FF from the measuring session" }
  return $offsets
}

# mean arrival at the top's registers, as partition_offsets printed it last
proc slow_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "rmp_chan" || [string match fakeram* $cell]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
  # time the routed layout
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set offsets [partition_offsets]
  set fast [fast_offsets]
  set ratio [expr {[dict get $fast mean] / [slow_mean]}]

  # the delay at SS that puts a partition's SS and FF offsets the same distance either side of the top's mean
  set early {}
  dict for {name offset} $offsets {
    set shift [expr {-($offset + [dict get $fast $name]) / (1.0 + $ratio)}]
    if {$shift > $balance_window} { dict set early $name $shift }
  }
  if {![dict size $early]} break

  # open the routing for edits and free the rows
  global_route -start_incremental
  remove_fillers

  dict for {name shift} $early {
    set offset [dict get $offsets $name]
    set pin [[$block findInst $name] findITerm clk]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # give the partition a strong driver of its own first, so that delay buffers ahead of it see no wire
    if {![string match ${name}_clock_driver* [$driver getName]]} {
      set own [insert_buffer -buffer_cell $balance_driver -load_pins [list $name/clk] -location $location \
        -buffer_name ${name}_clock_driver -net_name ${name}_clock_driver_net]
      assign_ndr -ndr partition_clock -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $own]/Y]]]
      puts [format "clock balance: round %d, %s %+.1f ps, own driver %s" $round $name $offset $balance_driver]
      continue
    }

    set own_driver [[[$pin getNet] getFirstOutput] getInst]

    # measure one delay buffer ahead of that driver, then add as many as the offset needs
    set index [llength [get_cells -quiet ${name}_clock_delay*]]
    set first [insert_buffer -buffer_cell $balance_buffer -load_pins [list [$own_driver getName]/A] \
      -location $location -buffer_name ${name}_clock_delay$index -net_name ${name}_clock_delay_net$index]
    set first_name [get_name $first]
    set step [expr {[get_property [get_pins $first_name/Y] arrival_max_rise] \
      - [get_property [get_pins $first_name/A] arrival_max_rise]}]
    set count [expr {max(1, round($shift / $step))}]
    for {set more 1} {$more < $count} {incr more} {
      incr index
      insert_buffer -buffer_cell $balance_buffer -load_pins [list $first_name/A] -location $location \
        -buffer_name ${name}_clock_delay$index -net_name ${name}_clock_delay_net$index
    }
    puts [format "clock balance: round %d, %s %+.1f ps at SS, %+.1f ps at FF, %d x %s of %.1f ps" $round $name \
      $offset [dict get $fast $name] $count $balance_buffer $step]
  }

  # place the new buffers and route their nets
  detailed_placement
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $build_dir/clock_balance_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 0
}

# time the result on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set offsets [partition_offsets]
set fast [fast_offsets]
file delete $build_dir/clock_balance_measure.odb
dict for {name offset} $offsets {
  puts [format "clock balance: %s ends %+.1f ps from the top at SS and %+.1f ps at FF" $name $offset \
    [dict get $fast $name]]
}
report_stage clock_balance
report_worst_slack -min -digits 1 >> $build_dir/clock_balance.timing.rpt
puts "stage: clock_balance worst hold slack [format %.1f [sta::worst_slack -min]] ps"
set violations 0
if {[file exists $build_dir/clock_balance_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/clock_balance_drc.rpt]]]]
}
puts "stage: clock_balance $violations router violations"

save_stage clock_balance
