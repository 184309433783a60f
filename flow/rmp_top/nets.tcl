# Partition nets
set block [ord::get_db_block]

# leave the south ports wired straight to the partitions' pins, and route the buses on the spine's layers
set direct 0
set buses 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmp_chan"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [[$term getMTerm] getName]
    if {$name eq "clk"} continue
    set box [[lindex [[$term getMTerm] getMPins] 0] getBBox]
    if {[$box yMin] == 0} {
      $net setDoNotTouch 1
      incr direct
    } else {
      set_net_routing -layers $bus_layers [get_nets [$net getName]]
      incr buses
    }
  }
}
puts "nets: $direct south nets wired straight, $buses bus nets on $bus_layers"
