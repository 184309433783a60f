# Timing view against flat timing
set side $::env(SIDE)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner_name [string tolower $::env(CORNERS)]
set check_dir build/checks/views
file mkdir $check_dir
set stem $level.$mode.$corner_name
set view_name [expr {$mode eq "func" ? "${level}_$corner_name" : "$level.${mode}_$corner_name"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "build/handoff/$level/$view_name.lib"}]
set flat_slacks $check_dir/$stem.flat.slacks
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set tolerance 2.0
# the finished top, or another top build named by TOP_DIR
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/rmp_top"}]
set level_dir [expr {$level eq "rmp_top" ? $top_dir : "build/$level"}]

# ports left out of the comparison
# The clock ports carry no port timing of their own. In func the resets are bounded by set_max_delay
# -ignore_clock_latency, which a view's arc against the clock cannot express, so they are left out. In shift they are
# plain inputs, judged on both sides like the scan data.
set unjudged {clk pclk}
set resets [expr {$level eq "rmp_top" ? {rst_n presetn} : {rst_n}}]
if {$mode eq "func"} { lappend unjudged {*}$resets }

proc finish {verdict} {
  global level mode corner_name
  puts "view check: $level $mode $corner_name $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc port_slacks {} {
  set lines {}
  foreach port [get_ports *] {
    lappend lines "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  return [lsort -dictionary $lines]
}

# refuse to start without every input
set inputs [list constraints/$level.$mode.sdc build/rmp_chan/final.v build/rmp_chan/final.spef]
if {$level eq "rmp_top"} { lappend inputs $top_dir/final.v $top_dir/final.spef }
if {$side eq "view"} { lappend inputs $view $flat_slacks }
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "view check: missing or empty $file"
    finish FAIL
  }
}

# the level's constraints of this mode, every port delay counted from the clock port's ideal edge, no driving cells
# The view's delay arcs take the global derates as a cell does, and its check arcs hold them already. The SRAMs'
# own derates and the exceptions to inner pins name objects that only the flat session has.
set check_sdc $check_dir/$stem.$side.sdc
set out [open $check_sdc w]
puts $out "proc at_mean_arrival {clock} { list -clock \$clock }"
foreach line [split [read [open constraints/$level.$mode.sdc]] "\n"] {
  if {[string match "set_driving_cell*" $line] || [string match "source *" $line]} continue
  if {$side eq "view" && ([string match "set_timing_derate -cell_delay*" $line] || [string match "*get_pins*" $line])} {
    puts "view check: left out of the view's session: $line"
    continue
  }
  puts $out $line
}
close $out

if {$side eq "flat"} {
  # time the level flat on its extracted wires, and the top with each partition copy's
  source flow/libs.tcl
  read_verilog build/rmp_chan/final.v
  if {$level eq "rmp_chan"} {
    link_design rmp_chan
  } else {
    read_verilog $top_dir/final.v
    link_design -hier rmp_top
  }
  read_sdc $check_sdc
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
  set_propagated_clock [all_clocks]
  read_spef $level_dir/final.spef
  if {$level eq "rmp_top"} {
    foreach partition $partitions { read_spef -path $partition build/rmp_chan/final.spef }
  }
  set out [open $flat_slacks w]
  puts $out [join [port_slacks] "\n"]
  close $out
  puts "view check: wrote $flat_slacks from flat timing of $level, mode $mode at $corner_name"
  exit 0
}

# wrap the view in a netlist of its own, port for port
set wrapper $check_dir/$level.wrapper.v
set ports {}
set header {}
set in_module 0
foreach line [split [read [open $level_dir/final.v]] "\n"] {
  if {[regexp "^module $level\\M" $line]} { set in_module 1 }
  if {!$in_module} continue
  if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports $name
    lappend header $line
  } elseif {[llength $ports] && ![string match "*wire*" $line]} {
    break
  }
}
if {![llength $ports]} {
  puts "view check: no ports of $level in $level_dir/final.v"
  finish FAIL
}
set out [open $wrapper w]
puts $out "module ${level}_check ([join $ports {, }]);"
puts $out [join $header "\n"]
puts $out "  $level u_level ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
puts $out "endmodule"
close $out

read_liberty $view
read_verilog $wrapper
link_design ${level}_check
read_sdc $check_sdc
set_propagated_clock [all_clocks]
puts "view check: timing $view in $wrapper"

# each port's setup and hold slack, and the figure it implies, against flat timing
# With delays counted from the clock port, a setup slack s gives a setup figure of period - uncertainty - s at an
# input and a clock-to-output of period - uncertainty - s at an output; hold figures follow from the hold slack.
set expected [dict create]
foreach line [split [string trim [read [open $flat_slacks]]] "\n"] {
  lassign $line port late early
  dict set expected $port [list $late $early]
}
set compared 0
set worst 0.0
set misses {}
set table [open $check_dir/$stem.ports.txt w]
foreach line [port_slacks] {
  lassign $line port late early
  if {![dict exists $expected $port]} {
    lappend misses "$port is not in flat timing"
    continue
  }
  lassign [dict get $expected $port] flat_late flat_early
  puts $table "$port $late $flat_late $early $flat_early"
  if {$port in $unjudged} {
    puts "view check: not judged: $port setup slack $late ps in the view, $flat_late ps flat"
    continue
  }
  if {$port in $resets} {
    puts [format "view check: %s setup %.1f ps in the view, %.1f ps flat; hold %.1f ps in the view, %.1f ps flat" \
      $port $late $flat_late $early $flat_early]
  }
  foreach got [list $late $early] want [list $flat_late $flat_early] name {setup hold} {
    if {$got eq "INF" || $want eq "INF"} {
      if {$got ne $want} { lappend misses "$port $name slack $got in the view, $want flat" }
      continue
    }
    set gap [expr {abs($got - $want)}]
    set worst [expr {max($worst, $gap)}]
    incr compared
    if {$gap > $tolerance} { lappend misses [format "%s %s slack %.1f ps in the view, %.1f ps flat" $port $name $got $want] }
  }
}
close $table
if {[dict size $expected] != [llength [get_ports *]]} { lappend misses "flat timing has [dict size $expected] ports, the view [llength [get_ports *]]" }
puts [format "view check: %d port slacks compared, largest difference %.2f ps (at most %.1f)" $compared $worst $tolerance]
foreach miss [lrange $misses 0 19] { puts "view check: differs: $miss" }
if {[llength $misses] || $compared == 0} { finish FAIL }
finish PASS
