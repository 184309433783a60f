# Top level, mode shift
# Units: ps and fF.

# clocks
# Scan shifts at 100 MHz. The bounded delays below follow the func period of the grade being timed: 833.33 ps, or
# CLK_PERIOD for the 1.125 GHz part.
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 833.33}]
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test controls
# Both are held at 1 in this mode: every scan flop shifts, every clock gate is open and the resets reach the
# registers directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# functional ports, timed like the scan data
set_input_delay {*}$outside -max 4000 [get_ports {ing0_valid ing1_valid ing0_req* ing1_req* sch*_crd_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ing0_valid ing1_valid ing0_req* ing1_req* sch*_crd_* rst_n}]
set_output_delay {*}$outside -max 4000 [get_ports {ing*_ready ing*_credit sch*_ready sch*_cmd_valid sch*_cmd*}]
set_output_delay {*}$outside -min 0 [get_ports {ing*_ready ing*_credit sch*_ready sch*_cmd_valid sch*_cmd*}]
set_input_delay {*}$apb_side -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}]
set_output_delay {*}$apb_side -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# scan chains: clk chains 3:0 and the partitions' chains 20:5, pclk chain 4
set clk_chains {}
for {set bit 0} {$bit < 21} {incr bit} { if {$bit != 4} { lappend clk_chains $bit } }
set clk_scan_in [get_ports [lmap bit $clk_chains {string cat scan_in\[ $bit \]}]]
set clk_scan_out [get_ports [lmap bit $clk_chains {string cat scan_out\[ $bit \]}]]
set_input_delay {*}$outside -max 4000 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 4000 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_side -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[4]}]

# APB crossing
# The request and acknowledge of the four-phase handshake each pass a two-stage synchronizer, and the address, data
# and response words they qualify are held stable for at least two cycles of the receiving clock. Every path between
# clk and pclk is bounded to one clk period so that a held word settles before its qualifier is seen, and hold is not
# checked across.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# reset synchronizers
# test_mode takes rst_n and presetn past their synchronizers here, and each meta_q drives nothing but the D pin of its
# sync_q (through an inverter at most), which shifts from its scan input while scan_en is 1. Nothing reads meta_q in
# this mode, as the floorplan check confirms, so the hold of its capture of the reset is not checked.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_clk_reset/meta_q*/D]
set_false_path -hold -from [get_ports presetn] -to [get_pins u_pclk_reset/meta_q*/D]
