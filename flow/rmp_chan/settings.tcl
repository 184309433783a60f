# Channel partition settings

# synthesis and constraints
set sdc_file constraints/rmp_chan.func.sdc
set hard_blocks {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# floorplan: outline
set site asap7sc7p5t
set core_margin_x 0.864
set core_margin_y 1.08
set core_width 64.8
set core_height 93.96
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# floorplan: reserved M6 band
set band_bottom [expr {0.55 * $die_height}]
set band_top [expr {$band_bottom + $die_height / 3.0}]

# floorplan: SRAMs (lower left corner, orientation)
set remap_srams {
  {0.864  8.64 MY}
  {24.904 8.64 R0}
  {33.264 8.64 MY}
  {57.304 8.64 R0}
}
set device_sram {51.034 2.16 R0}
set macro_halo 2.0
set macro_halo_x 1.0

# floorplan: pins, west edge from north to south and south edge from west to east
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set west_pins [concat req_valid [bus req_data 63] req_credit clk rst_n scan_en test_mode cfg_valid [bus cfg_data 39] \
  [bus cpl 24]]
set south_pins [concat [bus scan_in 4] sch_crd_valid sch_crd_copy sch_crd_fail [bus sch_crd_id 6] sch_ready sch_cmd_valid \
  [bus sch_cmd 64] [bus scan_out 4]]
set west_pin_layer M4
set west_pin_top 82.476
set west_pin_step 0.192
set south_pin_layer M5
set south_pin_start 2.028
set south_pin_step 0.432
# South pins reach 0.3 um into the partition, so that five M4 tracks (0.060 to 0.252 um) can take a via inside the pin.
# At 0.084 um only the track at 0.060 fitted, and where that was taken the partition's wire left the pin upwards and
# ended 0.047 um above it, inside the end-of-line keep-out of the top's wire into the pin (run rel3).
set south_pin_length 0.3
# inner wires keep off the pin's own track above the pin, and the tracks beside it, up to this height, in um
set south_pin_keepout 1.2
# gap between a south pin's top and the obstruction on its own track, in um: over the layer's end-of-line keep-out
set south_pin_gap 0.06

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
# M5 straps at a quarter of the M6 pitch, for the SRAMs' M4 supply pins, which sign-off feeds from their middle. At
# 5.4 um the device remap SRAM dropped 2.13% (run chan-f1), at 2.7 um 1.17% (run chan-f2), against 1% allowed.
set m5_strap {0.12 0.072 1.35 0.3}
set m6_strap {0.288 0.096 5.4 0.513}

# scan
set scan_exclude {*meta_q*}
set reset_first_stages {u_reset_sync/meta_q*}
set scan_domains {{clk {0 1 2 3}}}
set scan_stripe 5.0

# placement
set place_density 0.62
set max_fanout 24

# clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set hold_margin 0

# routing
# Sign-off's extraction read the partition's fast-corner hold up to 3 ps worse than the routing estimate (run chan-r2).
set routing_adjustment 0.25
set route_hold_margin 10
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# floorplan check
set utilization_target 52.0
set utilization_tolerance 3.0
set top_routing_layer M6
set macro_rules {{fakeram7_256x32 {MY R0 MY R0}} {fakeram7_64x28 {R0}}}
