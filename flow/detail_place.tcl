# Repair and detailed placement
source flow/stage.tcl

# buffer the ports
estimate_parasitics -placement
buffer_ports -inputs -outputs
if {[file exists flow/$level/port_buffers.tcl]} { source flow/$level/port_buffers.tcl }

# drive constants into hardened blocks through a strong buffer for each block
# Repair leaves alone the nets of tie cells and of the test controls, which case analysis holds constant, and one such
# net may reach pins of all four partitions.
# Synthesis may already have buffered the test controls, so their nets are followed back through buffers to the port.
proc test_control {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[$net getName] in {test_mode scan_en}}] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set block [ord::get_db_block]
set tied 0
foreach net [$block getNets] {
  if {![llength $hard_blocks] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  set tie [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
  if {!$tie && ![test_control $net]} continue
  set pins [dict create]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    dict lappend pins [$inst getName] [get_pins [$inst getName]/[[$term getMTerm] getName]]
    lassign [$term getAvgXY] found x y
    dict set places [$inst getName] [list [expr {$west_end_east - 1.0}] [expr {$y / 1000.0}]]
  }
  dict for {name loads} $pins {
    set cell [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -location [dict get $places $name] \
      -buffer_name constant_drive -net_name constant_drive]
    [$block findInst [get_full_name $cell]] setDoNotTouch 1
    [[[$block findInst [get_full_name $cell]] findITerm Y] getNet] setDoNotTouch 1
    incr tied
  }
}
puts "detail place: $tied constant drives into hardened blocks"

# repair slew, load and fan-out, the scan enable tree included
# Case analysis holds the test controls constant, and repair would pass over their nets, so it is lifted here.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_fanout $max_fanout [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_net -connections scan_en > $build_dir/scan_en.rpt

# repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
if {[file exists flow/$level/bus_drivers.tcl]} {
  source flow/$level/bus_drivers.tcl
  if {[file exists flow/$level/bus_repeaters.tcl]} { source flow/$level/bus_repeaters.tcl }
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0
  source flow/$level/bus_drivers.tcl
}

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
