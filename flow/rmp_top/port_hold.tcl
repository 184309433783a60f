# Port hold margin of the top's route stage
# The chip times the top's ports against the register whose clock arrival lies nearest the mean of all registers, the
# partitions' included (signoff help timing; Megapode-RMP design review, Release 2.0 review, G1). When that register
# lies in a partition, its clock path leaves the top's at the clk port, so a port path gets no reconvergence credit
# for the top's tree, which the top's own timing gives it: scan_out[3] had +52.3 ps of hold in the top's timing at SS
# with 30.7 ps of credit, and -5.1 ps in flat timing of run grade-b2, against a register of u_chan2. This stage
# therefore repairs the hold of every port timed against clk with that credit and the partitions' pull on the mean
# taken away, by a second, tighter minimum delay on each port. Both are negative: a negative minimum output delay
# asks the output for more hold, and with -add_delay the timer keeps the tighter of the SDC's and this one. The
# constraints of every later stage and of sign-off are the level's own SDC, and flat timing judges the ports' hold
# against this margin.
set port_reference [at_mean_arrival clk]
source flow/rmp_top/clk_ports.tcl
set_output_delay {*}$port_reference -min [expr {-$port_hold_margin}] -add_delay $clk_outputs
set_input_delay {*}$port_reference -min [expr {-$port_hold_margin}] -add_delay $clk_inputs

# The partitions' registers also pull the chip's reference later for the inputs' setup, which the top's own timing
# cannot see either. The budgets are the SDC's.
set_input_delay {*}$port_reference -max [expr {$ingress_input_budget + $port_setup_margin}] -add_delay \
  [get_ports {ing0_valid ing1_valid ing0_req* ing1_req*}]
set_input_delay {*}$port_reference -max [expr {$scheduler_input_budget + $port_setup_margin}] -add_delay \
  [get_ports {sch*_crd_*}]
set_input_delay {*}$port_reference -max [expr {$scan_input_budget + $port_setup_margin}] -add_delay \
  $clk_scan_in
puts [format "port setup: %d inputs repaired with %g ps more setup margin" [llength $clk_inputs] $port_setup_margin]
puts [format "port hold: %d outputs and %d inputs repaired with %g ps more hold margin" [llength $clk_outputs] \
  [llength $clk_inputs] $port_hold_margin]
