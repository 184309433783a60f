# Partition nets
set block [ord::get_db_block]

# route the buses to the partitions' west pins on the spine's layers
set buses 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmp_chan"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [[$term getMTerm] getName]
    if {$name eq "clk"} continue
    set box [[lindex [[$term getMTerm] getMPins] 0] getBBox]
    if {[$box yMin] == 0} continue
    set_net_routing -layers $bus_layers [get_nets [$net getName]]
    incr buses
  }
}
puts "nets: $buses bus nets on $bus_layers"
