# Partition floorplan
source flow/stage.tcl

# read the netlist
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file
source $platform/setRC.tcl

# outline and rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

# place the remap SRAMs in mirrored pairs, pins facing their logic column
set block [ord::get_db_block]
set remap [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  $inst getName
}]]
if {[llength $remap] != 4} { error "floorplan: expected 4 remap SRAMs, found [llength $remap]" }
foreach name $remap spot $remap_srams {
  lassign $spot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "floorplan: $name at $x $y $orient"
}

# place the device remap SRAM near the south edge
set device [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  $inst getName
}]
if {[llength $device] != 1} { error "floorplan: expected 1 device remap SRAM, found [llength $device]" }
lassign $device_sram x y orient
place_macro -macro_name [lindex $device 0] -location [list $x $y] -orientation $orient -exact
puts "floorplan: [lindex $device 0] at $x $y $orient"

# place the west pins in the band rows
set y $west_pin_top
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pin_step}]
}
if {$y < $band_bottom} { error "floorplan: west pins run out of the band at $y" }

# place the south pins
set x $south_pin_start
foreach pin $south_pins {
  place_pin -pin_name $pin -layer $south_pin_layer -location [list $x [expr {$south_pin_length / 2}]] \
    -pin_size [list [expr {[[[ord::get_db_tech] findLayer $south_pin_layer] getWidth] / 1000.0}] $south_pin_length] \
    -force_to_die_boundary
  set x [expr {$x + $south_pin_step}]
}

# keep rows clear of the SRAMs and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

save_stage floorplan
