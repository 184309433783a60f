# Partition clock offsets of a saved stage
source flow/stage.tcl
source flow/rmp_top/clock_offsets.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# extract a routed stage, and time a placed one on global routes as the clock feed does
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  set_extraction_rules_file -flow $platform/rcx_patterns.rules
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
  global_route
  estimate_parasitics -global_routing
}
partition_offsets
