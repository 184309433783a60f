# Finish
source flow/stage.tcl

# fill what the route stage left empty
filler_placement $fill_cells
check_placement -verbose
global_connect

# save the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: wrote $build_dir/final.odb, final.def and final.v"

# extract the routed wires
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
puts "finish: wrote $build_dir/final.spef"

# write the constraints as the final timing reads them
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_sdc $build_dir/final.sdc
report_stage finish
report_worst_slack -min -digits 1 >> $build_dir/finish.timing.rpt
puts "stage: finish worst hold slack [format %.1f [sta::worst_slack -min]] ps"
