# Partition nets
set block [ord::get_db_block]

# route the buses to the partitions' west pins on the spine's layers
set bus_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmp_chan"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [[$term getMTerm] getName]
    if {$name eq "clk"} continue
    set box [[lindex [[$term getMTerm] getMPins] 0] getBBox]
    if {[$box yMin] == 0} continue
    dict set bus_nets [$net getName] 1
  }
}

# and the nets between the end buffers and the island repeaters
foreach inst [$block getInsts] {
  if {![string match bus_repeater_* [$inst getName]]} continue
  foreach pin {A Y} { dict set bus_nets [[[$inst findITerm $pin] getNet] getName] 1 }
}
foreach name [dict keys $bus_nets] { set_net_routing -layers $bus_layers [get_nets $name] }
puts "nets: [dict size $bus_nets] bus nets on $bus_layers"

# route the clock feed's trunk on the same layers, and its short nets to the partitions and delay steps from M4
set feeds 0
foreach inst [$block getInsts] {
  if {![string match clock_feed_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set layers [expr {[regexp {_(leaf|delay)} [$inst getName]] ? $feed_leaf_layers : $bus_layers}]
  set_net_routing -layers $layers [get_nets [$net getName]]
  incr feeds
}
if {$feeds} { puts "nets: $feeds clock feed nets" }
