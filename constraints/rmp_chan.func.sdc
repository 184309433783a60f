# Channel partition, mode func
# Units: ps and fF.

# clocks
# The main clock runs at the 1.2 GHz grade's 833.33 ps, at which the layout is built. Sign-off of the 1.125 GHz part
# times the same layout with CLK_PERIOD = 888.89, and every bounded delay below follows the period.
set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 833.33}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Both are held at 0 in this mode, which selects the functional data pins and the reset synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Bus outputs drive up to 82 um of M6 (14.4 fF) to a repeater in the island west of the partition, or to the top's
# east register column for the two near partitions.
set_load 20 [get_ports {req_credit cpl*}]
set_load 6 [get_ports {sch_ready sch_cmd_valid sch_cmd* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request and configuration buses from the top
set_input_delay {*}$outside -max 300 [get_ports {req_valid req_data* cfg_valid cfg_data*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data* cfg_valid cfg_data*}]

# credit and completion bus to the top
set_output_delay {*}$outside -max 300 [get_ports {req_credit cpl*}]
set_output_delay {*}$outside -min 0 [get_ports {req_credit cpl*}]

# scheduler
# The top's ports reach these pins through one buffer, and their data may change at the top's mean register clock.
# The clock feed puts this partition's registers up to 15 ps after that mean at FF, and the port buffer and its wire
# give at least 8 ps, so the partition holds these inputs about 7 ps past its own clock. A minimum of -40 ps covers
# that with 25 ps for the spread of its own registers and the wire estimates.
# The maximum is the top's 360 ps at its port, 25 ps for the port buffer and its wire, the 15 ps window and 15 ps for
# the derate on the partition's feed, which the top counts and this level does not; the outputs take the top's 330 ps
# with the same allowances.
set_input_delay {*}$outside -max 415 [get_ports {sch_crd_valid sch_crd_copy sch_crd_fail sch_crd_id*}]
set_input_delay {*}$outside -min -40 [get_ports {sch_crd_valid sch_crd_copy sch_crd_fail sch_crd_id*}]
set_output_delay {*}$outside -max 385 [get_ports {sch_ready sch_cmd_valid sch_cmd*}]
set_output_delay {*}$outside -min 0 [get_ports {sch_ready sch_cmd_valid sch_cmd*}]

# scan chains
# The scan inputs come from the top's south ports as well, with the same hold budget.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min -40 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n only enters the first stage of the reset synchronizer here, so it is treated as asynchronous.
# Its delay is bounded to one period so that the second stage sees it in time, and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
