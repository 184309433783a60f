# Top level, mode func
# Units: ps and fF.

# clocks
# The main clock runs at the 1.2 GHz grade's 833.33 ps, at which the layout is built. Sign-off of the 1.125 GHz part
# times the same layout with CLK_PERIOD = 888.89, and every bounded delay below follows the period.
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 833.33}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test controls
# Both are held at 0 in this mode, which selects the functional data pins and the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ingress ports
set ingress_input_budget 470
set_input_delay {*}$outside -max $ingress_input_budget [get_ports {ing0_valid ing1_valid ing0_req* ing1_req*}]
set_input_delay {*}$outside -min 0 [get_ports {ing0_valid ing1_valid ing0_req* ing1_req*}]
set_output_delay {*}$outside -max 450 [get_ports {ing0_ready ing1_ready ing0_credit ing1_credit}]
set_output_delay {*}$outside -min 0 [get_ports {ing0_ready ing1_ready ing0_credit ing1_credit}]

# schedulers
set scheduler_input_budget 360
set_input_delay {*}$outside -max $scheduler_input_budget [get_ports {sch*_crd_*}]
set_input_delay {*}$outside -min 0 [get_ports {sch*_crd_*}]
set_output_delay {*}$outside -max 330 [get_ports {sch*_ready sch*_cmd_valid sch*_cmd*}]
set_output_delay {*}$outside -min 0 [get_ports {sch*_ready sch*_cmd_valid sch*_cmd*}]

# APB
set_input_delay {*}$apb_side -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_side -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# scan chains: clk chains 3:0 and the partitions' chains 20:5, pclk chain 4
set clk_chains {}
for {set bit 0} {$bit < 21} {incr bit} { if {$bit != 4} { lappend clk_chains $bit } }
set clk_scan_in [get_ports [lmap bit $clk_chains {string cat scan_in\[ $bit \]}]]
set clk_scan_out [get_ports [lmap bit $clk_chains {string cat scan_out\[ $bit \]}]]
set scan_input_budget 300
set_input_delay {*}$outside -max $scan_input_budget $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 300 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$apb_side -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[4]}]

# resets
# rst_n and presetn only enter the first stages of their reset synchronizers here, so both are treated as
# asynchronous. Their delay is bounded to one clk period so that the second stage sees them in time, and hold is not
# checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The request and acknowledge of the four-phase handshake each pass a two-stage synchronizer, and the address, data
# and response words they qualify are held stable for at least two cycles of the receiving clock. Every path between
# clk and pclk is bounded to one clk period so that a held word settles before its qualifier is seen, and hold is not
# checked across.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
