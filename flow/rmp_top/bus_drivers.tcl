# Bus end drivers
set block [ord::get_db_block]
set db [ord::get_db]

# give every bus to a partition a strong end buffer at the top's side, and keep later repairs off it
# Repair sizes these drivers for slack alone and may leave a small buffer on 230 um of unrepeated wire.
set sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmp_chan"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$term isInputSignal]} continue
    if {[[[lindex [[$term getMTerm] getMPins] 0] getBBox] yMin] == 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_(L|SL)$} $master -> drive flavour] || $drive >= 12} continue
    $cell swapMaster [$db findMaster BUFx16f_ASAP7_75t_$flavour]
    $cell setDoNotTouch 1
    incr sized
  }
}
puts "bus drivers: $sized sized up to BUFx16f"
