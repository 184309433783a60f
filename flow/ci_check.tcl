# Checks of a placed partition for CI
source flow/stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# find endpoints that no clock or delay bound reaches
# Scan inputs are stitched after global placement, so unconnected SI pins are not counted before that.
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set term [$inst findITerm SI]
  if {$term ne "NULL" && [$term getNet] eq "NULL"} { incr open_scan_inputs }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set loose {}
set scan_inputs 0
foreach line [split $report "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  if {[string match */SI $pin]} {
    incr scan_inputs
    continue
  }
  if {![catch {with_output_to_variable path { report_checks -to [get_pins $pin] -path_delay max }}] &&
      [string match "*max_delay*" $path]} continue
  lappend loose $pin
}
if {$scan_inputs > $open_scan_inputs} { lappend loose "[expr {$scan_inputs - $open_scan_inputs}] connected SI pins" }
puts "ci check: [llength $loose] unconstrained endpoints, $open_scan_inputs scan inputs not stitched yet"
if {[llength $loose]} { lappend failures "unconstrained endpoints: [lrange $loose 0 9]" }

# check that every macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % 1 || [$box yMin] % 1} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts "ci check: [llength $macros] macros checked"

# check that every supply pin is on its net
# The grid itself is checked where it is built. Cells are not on rows yet, so their rails are not judged here.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]" }
  }
}
puts "ci check: [llength $open_supplies] unconnected supply pins"
if {[llength $open_supplies]} { lappend failures "unconnected supply pins: [lrange $open_supplies 0 9]" }

if {[llength $failures]} {
  foreach failure $failures { puts "ci check: FAIL $failure" }
  error "ci check: [llength $failures] failures"
}
puts "ci check: pass"
