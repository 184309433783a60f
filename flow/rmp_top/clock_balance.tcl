# Partition clock balance
# Routed wires into the partitions run 50 to 80 ps slower than the tree builder foretells them at SS, so each
# partition's clock pin is delayed here, on the extracted layout, until its registers meet the top's mean.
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

for {set round 1} {$round <= $balance_rounds} {incr round} {
  # time the routed layout
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set offsets [partition_offsets]
  set early [dict filter $offsets script {name offset} { expr {$offset < -$balance_window} }]
  if {![dict size $early]} break

  # open the routing for edits and free the rows
  global_route -start_incremental
  remove_fillers

  dict for {name offset} $early {
    set pin [[$block findInst $name] findITerm clk]
    set driver [[[$pin getNet] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # give the partition a strong driver of its own first, so that delay buffers ahead of it see no wire
    if {![string match ${name}_clock_driver* [$driver getName]]} {
      insert_buffer -buffer_cell $balance_driver -load_pins [list $name/clk] -location $location \
        -buffer_name ${name}_clock_driver -net_name ${name}_clock_driver_net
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
    set count [expr {max(1, round(-$offset / $step))}]
    for {set more 1} {$more < $count} {incr more} {
      incr index
      insert_buffer -buffer_cell $balance_buffer -load_pins [list $first_name/A] -location $location \
        -buffer_name ${name}_clock_delay$index -net_name ${name}_clock_delay_net$index
    }
    puts [format "clock balance: round %d, %s %+.1f ps, %d x %s of %.1f ps" $round $name $offset $count \
      $balance_buffer $step]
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
dict for {name offset} $offsets {
  if {abs($offset) > $balance_window} { puts [format "clock balance: %s stays %+.1f ps from the top" $name $offset] }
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
