# Repair and detailed placement
source flow/stage.tcl

# buffer the ports, then repair slew, load and fan-out, the scan enable tree included
estimate_parasitics -placement
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design
report_net -connections scan_en > $build_dir/scan_en.rpt

# repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# legalize
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place

# count the flavours
set counts [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
}
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
puts [format "detail place: %d cells, SLVT %d (%.1f%%)" $total [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]

save_stage detail_place
