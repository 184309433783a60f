# Channel partition, mode shift
# Units: ps and fF.

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
# Both are held at 1 in this mode: every scan flop shifts, every clock gate is open and rst_n reaches the registers
# directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 20 [get_ports {req_credit cpl*}]
set_load 6 [get_ports {sch_ready sch_cmd_valid sch_cmd* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# The scan inputs come from the top's south ports, which may change up to 15 ps before the registers here at FF.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min -40 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports and reset
# In test mode rst_n is an ordinary input of the tester, timed like the scan data.
set_input_delay {*}$outside -max 4000 [get_ports {rst_n req_valid req_data* cfg_valid cfg_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n req_valid req_data* cfg_valid cfg_data*}]
set_input_delay {*}$outside -max 4000 [get_ports sch_crd_*]
set_input_delay {*}$outside -min -40 [get_ports sch_crd_*]
set_output_delay {*}$outside -max 4000 [get_ports {req_credit cpl* sch_ready sch_cmd_valid sch_cmd*}]
set_output_delay {*}$outside -min 0 [get_ports {req_credit cpl* sch_ready sch_cmd_valid sch_cmd*}]

# reset synchronizer
# test_mode takes rst_n past the synchronizer here, and meta_q drives nothing but the D pin of sync_q (through an
# inverter), which shifts from its scan input while scan_en is 1. Nothing reads meta_q in this mode, as the floorplan
# check confirms, so the hold of its capture of rst_n is not checked.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync/meta_q*/D]
