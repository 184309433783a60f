# Hand-off constraints against the project's
set level $::env(LEVEL)
set mode $::env(MODE)
set corners $::env(CORNERS)
set stem $level.$mode.[string tolower $corners]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "build/handoff/$level/$stem.sdc"}]
set check_dir build/checks/handoff_sdc
file mkdir $check_dir
set reference $check_dir/$stem.project.slacks
set tolerance 0.5
set side $::env(SIDE)

# the finished top, or another top build named by TOP_DIR
set level_dir build/$level
if {$level eq "rmp_top" && [info exists ::env(TOP_DIR)]} { set level_dir $::env(TOP_DIR) }

proc finish {verdict} {
  global level mode corners
  puts "handoff sdc check: $level $mode $corners $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# refuse a missing input or one that leans on the sign-off installation
set inputs [list $level_dir/final.odb $level_dir/final.spef]
if {$side eq "handoff"} { lappend inputs $sdc $reference }
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "handoff sdc check: missing or empty $file"
    finish FAIL
  }
}
set text [expr {$side eq "handoff" ? [read [open $sdc]] : ""}]
if {[regexp -line {^\s*source\s} $text] || [string match "*/opt/signoff*" $text] || [string match "*reference_pin*" $text]} {
  puts "handoff sdc check: $sdc sources a file, names the sign-off installation or keeps a reference pin"
  finish FAIL
}

# time the finished layout with the hand-off constraints alone
set level_name $level
source flow/libs.tcl
source flow/$level_name/settings.tcl
foreach block $hard_blocks {
  read_lef build/$block/$block.lef
  read_liberty build/$block/${block}_[string tolower $corner].lib
}
read_db $level_dir/final.odb
if {$side eq "project"} {
  set ::clock_tree_built 1
  set sdc constraints/$level_name.$mode.sdc
}
read_sdc $sdc
read_spef $level_dir/final.spef
puts "handoff sdc check: timing $level_name $mode at $corner with $sdc"

# write the slacks of the project's constraints for the second session
if {$side eq "project"} {
  set lines {}
  foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  set out [open $reference w]
  puts $out [join [lsort -dictionary $lines] "\n"]
  close $out
  puts "handoff sdc check: wrote $reference"
  exit 0
}

# compare each port's setup and hold slack with the project's constraints
set expected [dict create]
foreach line [split [string trim [read [open $reference]]] "\n"] {
  lassign $line port late early
  dict set expected $port [list $late $early]
}
set compared 0
set worst 0.0
set misses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $expected $name]} {
    lappend misses "$name is not in $reference"
    continue
  }
  foreach side {max min} want [dict get $expected $name] {
    set got [get_property $port slack_$side]
    if {$want eq "INF" || $got eq "INF"} {
      if {$want ne $got} { lappend misses "$name $side slack $got, project's $want" }
      continue
    }
    set gap [expr {abs($got - $want)}]
    set worst [expr {max($worst, $gap)}]
    incr compared
    if {$gap > $tolerance} { lappend misses [format "%s %s slack %.2f ps, project's %.2f ps" $name $side $got $want] }
  }
}
if {[dict size $expected] != [llength [get_ports *]]} {
  lappend misses "$reference has [dict size $expected] ports, the design [llength [get_ports *]]"
}
puts [format "handoff sdc check: %d slacks compared, largest difference %.3f ps (at most %.1f)" $compared $worst $tolerance]
foreach miss [lrange $misses 0 [expr {[info exists ::env(SHOW_ALL)] ? 100000 : 9}]] { puts "handoff sdc check: differs: $miss" }
if {[llength $misses] || $compared == 0} { finish FAIL }
finish PASS
