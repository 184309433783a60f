# Floorplan check bad input
# Run from the repository's root: LEVEL=rmp_top PREVIOUS=detail_place <layout tool> -exit checks/floorplan_selftest.tcl
source flow/stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir build/checks/floorplan
file mkdir $out_dir

# find island 1 and a plain buffer of the west end
set fence [lindex [[$block findRegion island1] getBoundaries] 0]
set stray ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL" && ![$inst isFixed]} {
    set stray $inst
    break
  }
}
set repeater ""
foreach inst [$block getInsts] {
  if {[string match bus_repeater_* [$inst getName]]} {
    set repeater $inst
    break
  }
}
if {$stray eq "" || $repeater eq ""} { error "floorplan selftest: no plain buffer or no bus repeater in $::env(PREVIOUS)" }

# move the buffer into the island, and a repeater out of its fence into the channel below it
set middle [expr {(([$fence xMin] + [$fence xMax]) / 2 / 54) * 54}]
$stray setLocation $middle [expr {[$fence yMin] + 10 * 270}]
$repeater setLocation $middle [expr {[$fence yMin] - 20 * 270}]
puts "floorplan selftest: [$stray getName] moved into island1, [$repeater getName] below it"

write_db $out_dir/selftest.odb
puts "floorplan selftest: wrote $out_dir/selftest.odb"
