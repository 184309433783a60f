# Ports timed against clk
# The chip's scan bit 4 runs on pclk, so it stays out of both lists.
set clk_outputs [get_ports {ing0_ready ing1_ready ing0_credit ing1_credit sch*_ready sch*_cmd_valid sch*_cmd*}]
set clk_inputs [get_ports {ing0_valid ing1_valid ing0_req* ing1_req* sch*_crd_*}]
for {set bit 0} {$bit < 21} {incr bit} {
  if {$bit == 4} continue
  lappend clk_outputs [get_ports "scan_out\[$bit\]"]
  lappend clk_inputs [get_ports "scan_in\[$bit\]"]
}
