# Top level settings

# synthesis and constraints
set sdc_file constraints/rmp_top.func.sdc
set hard_blocks {rmp_chan}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# floorplan: outline
set site asap7sc7p5t
set die_width 431.136
set die_height 101.52
set core_margin_x 0.864
set core_margin_y 1.08

# floorplan: partitions in a row along the south edge, west to east
set block_bottom 4.32
set block_west 133.92
set block_pitch 76.608

# floorplan: pockets of rows under each partition's south pins, for the top's port buffers
set port_strip_top 3.24
set port_pocket_west 1.08
set port_pocket_east 39.96
set port_pocket_y 1.08
set channel_width 10.08

# floorplan: an island of rows in each channel, on the band's whole rows, for the clock feed and the bus repeaters
set island_bottom 57.24
set island_top 89.10
set island_clearance 0.54

# floorplan: the top's own logic at the west end, SRAMs stacked and facing east to the migration logic
set west_end_east 131.76
set bitmap_srams {
  {40.176 4.32  MY}
  {40.176 51.84 MY}
}
set macro_halo 2.0
set macro_halo_x 1.0

# floorplan: west pins from north to south
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set west_pins [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32] \
  apb_pready apb_pslverr apb_irq pclk presetn clk rst_n scan_en test_mode \
  [lrange [bus scan_in 21] 0 4] [lrange [bus scan_out 21] 0 4] \
  ing0_valid [bus ing0_req 80] ing0_ready ing0_credit ing1_valid [bus ing1_req 80] ing1_ready ing1_credit]
set west_pin_layer M4
set west_pin_top 96.012
set west_pin_step 0.336
set south_pin_layer M5

# floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.192 10.8 2.0}
# Over each partition the M7 pairs repeat with the partition, offset from its west edge, so that every copy is fed
# alike and a pair crosses its M6 pins at their middle, where sign-off puts the partition's current.
set partition_m7_strap {0.544 0.192 5.4 0.224}
# M8 and M9 wires over 1 um wide need 1 um of space where they run side by side.
set m8_strap {1.6 1.2 7.2 2.0}
set m9_strap {1.6 1.2 21.6 4.0}

# scan
set scan_exclude {*meta_q*}
set reset_first_stages {u_clk_reset/meta_q* u_pclk_reset/meta_q*}
set scan_domains {{clk {0 1 2 3}} {pclk {4}}}
set scan_stripe 5.0

# placement: the buses to the partitions run on the request spine's layers
set bus_layers M6-M7
set place_density 0.70
set max_fanout 24
set reset_delay_cell BUFx2_ASAP7_75t_L

# clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 30
set hold_margin 0
# partition clock feed: the partitions' registers are aimed this far after the top's mean at SS (ps), on the feed
# stage's global routes
# Flat timing wants every partition within -15 to +15 ps at SS and 0 to +15 ps at FF. How a partition's offset at FF
# follows its offset at SS depends on its feed: in run grade-b1 the far partition came 5.6 ps later at FF than at SS
# and the others up to 2.3 ps earlier; in run grade-b2, with a BUFx4 next to u_chan0's leaf, u_chan0 came 7.3 ps
# earlier. The routed feed landed 5.3 to 7.9 ps earlier than this stage foretold in grade-b1 and 1.9 to 3.4 ps earlier
# in grade-b2. The aim of +14 ps on the estimate puts the partitions near +9 ps at SS once routed, and the balance
# stage trims each partition that ends outside its windows by size and steps on the routed wires.
set feed_aim 14.0
# the partition's view gives a clock tree path later than the mean arrival at its registers, which flat timing
# measures: by 1.3 ps at SS and 2.5 ps at FF in run grade-b1 (view insertion against flat means at each partition),
# taken off every offset the flow measures
set view_clock_bias {SS 1.3 FF 2.5}
# A BUFx4 ahead of a leaf adds 28 ps at SS and a BUFx12f 17 ps, so BUFx12f steps round a partition to within 9 ps.
set feed_step_cell BUFx12f_ASAP7_75t_L
# smaller cells that the step next to a leaf may take, each a few ps slower than a BUFx12f ahead of that leaf
set feed_step_sizes {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set feed_leaf_layers M4-M7

# routing
set routing_adjustment 0.25
# Hold is repaired with 10 ps to spare after routing: the chip times the ports from the mean clock of every register,
# the partitions' included, which the clock feed leaves up to 15 ps from the top's own, and input ports missed hold by
# 1.8 ps in flat timing of run rel1.
set route_hold_margin 10
# the ports' hold is repaired with this much more (flow/rmp_top/port_hold.tcl): 30.7 ps of reconvergence credit that
# the chip's timing may not give, and the partitions' pull on the mean clock, about 6 ps at SS in run grade-b2
set port_hold_margin 40
# and the inputs' setup with this much more: the chip times them from the register nearest the mean of all
# registers, which shares no clock path with the top's, and flat timing read their setup at SS 25.5 ps worse than the
# top's own route stage in run b22b
set port_setup_margin 30
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# floorplan check
set top_routing_layer M7
set macro_rules {{fakeram_256x64 {MY MY}} {rmp_chan {R0 R0 R0 R0}}}

# partition clock trim on the routed layout: each partition's window at SS and FF (ps), and the most steps it may
# add or remove
# The windows keep 1 ps inside flat timing's, for what the flow's measure and flat timing still differ.
set trim_window_ss {-14 14}
set trim_window_ff {1 14}
set trim_steps 2

# bus nets must reach their far pins within this transition at SS, 20% under the partitions' pin limit (ps)
set bus_slew_limit 256
