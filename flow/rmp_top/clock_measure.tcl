# Partition clock offsets of a saved stage
source flow/stage.tcl
source flow/rmp_top/clock_offsets.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
partition_offsets
