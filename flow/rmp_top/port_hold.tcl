# Port hold margin of the top's route stage
# The chip times the top's ports against the register whose clock arrival lies nearest the mean of all registers, the
# partitions' included (signoff help timing; Megapode-RMP design review, Release 2.0 review, G1). When that register
# lies in a partition, its clock path leaves the top's at the clk port, so a port path gets no reconvergence credit
# for the top's tree, which the top's own timing gives it: scan_out[3] had +52.3 ps of hold in the top's timing at SS
# with 30.7 ps of credit, and -5.1 ps in flat timing of run grade-b2, against a register of u_chan2. This stage
# therefore repairs the hold of every port timed against clk with that credit and the partitions' pull on the mean
# taken away, by a second, tighter minimum delay on each port. The constraints of every later stage and of sign-off
# are the level's own SDC.
set port_reference [at_mean_arrival clk]
set clk_outputs [get_ports {ing0_ready ing1_ready ing0_credit ing1_credit sch*_ready sch*_cmd_valid sch*_cmd*}]
set clk_inputs [get_ports {ing0_valid ing1_valid ing0_req* ing1_req* sch*_crd_*}]
for {set bit 0} {$bit < 21} {incr bit} {
  if {$bit == 4} continue
  lappend clk_outputs [get_ports "scan_out\[$bit\]"]
  lappend clk_inputs [get_ports "scan_in\[$bit\]"]
}
set_output_delay {*}$port_reference -min $port_hold_margin -add_delay $clk_outputs
set_input_delay {*}$port_reference -min [expr {-$port_hold_margin}] -add_delay $clk_inputs
puts [format "port hold: %d outputs and %d inputs repaired with %g ps more hold margin" [llength $clk_outputs] \
  [llength $clk_inputs] $port_hold_margin]
