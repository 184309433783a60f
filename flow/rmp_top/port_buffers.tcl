# South port buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# move each south port's buffer into its partition's pocket, under the pin it serves
set moved 0
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  set group [$block findGroup ${name}_ports]
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[[lindex [[$term getMTerm] getMPins] 0] getBBox] yMin] > 0} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq [$term getInst] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lassign [$term getAvgXY] found x y
      $inst setLocation $x [expr {round($port_pocket_y * $dbu)}]
      $inst setPlacementStatus PLACED
      $group addInst $inst
      incr moved
    }
  }
}
puts "port buffers: $moved moved into the pockets"
