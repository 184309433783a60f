# Netlist of a saved stage
source flow/stage.tcl

# write the cells' connections, without supply pins
write_verilog $::env(NETLIST)
puts "scan shift: wrote $::env(NETLIST) from $build_dir/$::env(PREVIOUS).odb"
