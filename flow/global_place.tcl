# Global placement
source flow/stage.tcl

# place the cells around the fixed SRAMs and pins
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_stage global_place

save_stage global_place
