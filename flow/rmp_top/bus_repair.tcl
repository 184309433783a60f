# Bus slew repair
# The buses to the partitions run unrepeated, and a net that the router had to lead round on M7 can reach its pin
# slower than the partition's view allows (u_chan3/cfg_data[3] with 331 ps against 320 ps in run rel2). Such nets
# are routed again here on wide wires.
source flow/stage.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# find the partition inputs that come near their slew limit
set slow {}
foreach pin [get_pins -of_objects [get_cells u_chan*] -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $bus_slew_aim} {
    set net [get_full_name [get_nets -of_objects $pin]]
    puts [format "bus repair: %s at %.1f ps on %s" [get_full_name $pin] $slew $net]
    lappend slow $net
  }
}

# route them again, wide
if {[llength $slow]} {
  lassign $bus_wire layers width spacing
  create_ndr -name wide_bus -width [list $layers $width] -spacing [list $layers $spacing]
  global_route -start_incremental
  foreach name [lsort -unique $slow] {
    assign_ndr -ndr wide_bus -net $name
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/bus_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -verbose 0
}

# time the result on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach name [lsort -unique $slow] {
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    puts [format "bus repair: %s now at %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
report_stage bus_repair
report_worst_slack -min -digits 1 >> $build_dir/bus_repair.timing.rpt
puts "stage: bus_repair worst hold slack [format %.1f [sta::worst_slack -min]] ps"
set violations 0
if {[file exists $build_dir/bus_repair_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/bus_repair_drc.rpt]]]]
}
puts "stage: bus_repair $violations router violations"

save_stage bus_repair
