# Test control port buffers
# buffer_ports leaves inputs under case analysis alone, so scan_en fed its tree straight from the pin with 17 fF,
# and the top's unrepeated wire to u_chan3 reached it with 310 ps of slew against the pin's 291 ps (run top-g2).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# buffer each test control next to its pin, inside the core's west edge
foreach port {scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -location [list [expr {$core_margin_x + 1.0}] $y] \
    -buffer_name ${port}_port -net_name ${port}_port]
  puts "port buffers: $port through [get_full_name $buffer]"
}
