# Bus end drivers
set block [ord::get_db_block]
set db [ord::get_db]

# give every bus to a partition a strong end buffer at the top's side, and keep later repairs off it
# Repair sizes these drivers for slack alone and may leave a small buffer on 230 um of unrepeated wire.
# The same holds for the wire into each bus repeater. This runs again after the repair that follows the repeaters,
# which in run grade-b3 left a BUFx2 on the 149 um from the west end to u_chan3's repeater of a cfg_data bit (267 ps
# at its far pin, over the bus plan's 256 ps).
set sized 0
set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmp_chan"} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[[lindex [[$term getMTerm] getMPins] 0] getBBox] yMin] != 0} { lappend loads $term }
    }
  } elseif {[string match bus_repeater_* [$inst getName]]} {
    lappend loads [$inst findITerm A]
  }
}
foreach term $loads {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  set master [[$cell getMaster] getName]
  # the repeaters keep the sizes of the bus plan
  if {[string match bus_repeater_* [$cell getName]]} continue
  if {![regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_(L|SL)$} $master -> drive flavour] || $drive >= 12} continue
  $cell setDoNotTouch 0
  $cell swapMaster [$db findMaster BUFx16f_ASAP7_75t_$flavour]
  $cell setDoNotTouch 1
  incr sized
}
puts "bus drivers: $sized sized up to BUFx16f"
