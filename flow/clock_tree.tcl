# Clock tree, setup and hold repair
source flow/stage.tcl

# build the tree, its wires estimated on M5 where it runs
# A level with hardened blocks estimates every wire from the extraction rules instead. The unrepeated wires into the
# blocks take much of their clock's delay, and M5's values made the tree feed the far blocks 40 to 90 ps early.
if {[llength $hard_blocks]} {
  set_extraction_rules_file -flow $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
}
# A level that feeds its hardened blocks' clocks itself builds the tree in its feed script, without those blocks.
if {[file exists flow/$level/clock_feed.tcl]} {
  source flow/$level/clock_feed.tcl
} else {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew
}
report_clock_skew > $build_dir/clock_tree.skew.rpt

# read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair setup, then hold at the fast corner
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage clock_tree

# report the clock offsets of the level's hardened blocks at both corners
if {[file exists flow/$level/clock_offsets.tcl]} {
  source flow/$level/clock_offsets.tcl
  report_offsets clock_tree
}
report_worst_slack -min -digits 1 >> $build_dir/clock_tree.timing.rpt
puts "stage: clock_tree worst hold slack [format %.1f [sta::worst_slack -min]] ps"

save_stage clock_tree
