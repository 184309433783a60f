# Global and detailed routing
source flow/stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the built tree, with budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# a level may repair its ports' hold against more than its own constraints (its port_hold.tcl says why)
if {[file exists flow/$level/port_hold.tcl]} { source flow/$level/port_hold.tcl }

# route signals on M2 up to the level's top layer, clocks from M4
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment

# keep the router off M6 in the band
# The obstruction is removed again before the database is saved, so that the abstract shows nothing there either.
set band_fence {}
if {[info exists band_bottom]} {
  set band_fence [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    0 [expr {round($band_bottom * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($band_top * $dbu)}]]
}

# keep the level's own wires off the tracks beside its south pins near the edge, and off the pin's own track above it
# The level above reaches these pins from below, and reads the level's wires only as the abstract's obstructions.
# An inner wire on the next track left it no legal way into sch_cmd[4] (run top-g3). A wire that left the pin upwards
# on its own track ended just above it, inside the end-of-line keep-out of the top's wire into the pin (run rel3): the
# level's wire must take a via inside the pin. Each obstruction is one track wide, so that it needs no more than the
# layer's least spacing, and they go too before the database is saved.
set pin_fences {}
if {[info exists south_pin_keepout]} {
  set pin_layer [[ord::get_db_tech] findLayer $south_pin_layer]
  set pitch [$pin_layer getPitch]
  set width [$pin_layer getWidth]
  set height [expr {round($south_pin_keepout * $dbu)}]
  foreach name $south_pins {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach side {-1 1} {
      set track [expr {$centre + $side * $pitch}]
      lappend pin_fences [odb::dbObstruction_create $block $pin_layer [expr {$track - $width / 2}] 0 \
        [expr {$track + $width / 2}] $height]
    }
    # The obstruction on the pin's own track starts clear of the pin's end-of-line keep-out (0.048 um on M5), so that
    # the pin and the obstruction raise no marker against each other; the same keep-out then bars any wire end there.
    lappend pin_fences [odb::dbObstruction_create $block $pin_layer [$box xMin] \
      [expr {[$box yMax] + round($south_pin_gap * $dbu)}] [$box xMax] $height]
  }
}

# route globally and repair on the global routes
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# route in detail
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 0
if {$band_fence ne ""} { odb::dbObstruction_destroy $band_fence }
foreach fence $pin_fences { odb::dbObstruction_destroy $fence }

# fill the rows and connect the supplies
filler_placement $fill_cells
check_placement -verbose

# time on the routed wires
estimate_parasitics -global_routing
report_stage route
report_worst_slack -min -digits 1 >> $build_dir/route.timing.rpt
puts "stage: route worst hold slack [format %.1f [sta::worst_slack -min]] ps"
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/route_drc.rpt]]]]
}
puts "stage: route $violations router violations"

save_stage route
