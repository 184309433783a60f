# Flat timing across both levels
# Run from the repository's root, one corner and mode a session:
# CORNERS=SS MODE=func <layout tool> -exit checks/flat_timing.tcl
set mode $::env(MODE)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3}
set report_dir build/checks/flat_timing
file mkdir $report_dir
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "flat timing: FAIL $message"
}

# refuse to start without every netlist and SPEF
# CHAN_SPEF and TOP_DIR can name another partition SPEF or top build, for the self-test and trials.
set chan_spef [expr {[info exists ::env(CHAN_SPEF)] ? $::env(CHAN_SPEF) : "build/rmp_chan/final.spef"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/rmp_top"}]
set inputs [list build/rmp_chan/final.v $chan_spef $top_dir/final.v $top_dir/final.spef \
  constraints/rmp_top.$mode.sdc]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "flat timing: FAIL missing or empty $file"
    puts "flat timing: rmp_top $mode $::env(CORNERS) FAIL"
    exit 1
  }
}

# read the kit and both netlists, keeping the hierarchy so that the partitions' pins stay visible
source flow/libs.tcl
puts "flat timing: corner $corner, mode $mode"
read_verilog build/rmp_chan/final.v
read_verilog $top_dir/final.v
link_design -hier rmp_top

# read the constraints with the trees built, so that port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc constraints/rmp_top.$mode.sdc

# The partitions' SRAMs have a typical view only and get the same doubled derate as they do at their own level.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_propagated_clock [all_clocks]

# annotate the top's wires, then each partition's under its instance
read_spef $top_dir/final.spef
foreach partition $partitions {
  read_spef -path $partition $chan_spef
}

# every driver with a load must carry parasitics
# Some adder outputs (CON) drive nothing, and need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "unparsed annotation report"
} else {
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
      fail "unparsed annotation line: $name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { lappend bare $name }
  }
  puts "flat timing: [llength $bare] drivers of loaded nets without parasitics"
  if {[llength $bare]} { fail "[llength $bare] drivers have no parasitics, such as [lrange $bare 0 4]" }
}

# whole design
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $corner $mode $setup $tns $hold]
if {$setup < 0} { fail [format "setup misses by %.1f ps" $setup] }
if {$hold < 0} { fail [format "hold misses by %.1f ps" $hold] }
set report $report_dir/$mode.[string tolower $corner].rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

# list the ten worst hold paths, one a line
set hold_file [open $report_dir/hold.$mode.[string tolower $corner].txt w]
set hold_paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $hold_paths 0 9] {
  puts $hold_file [format "%7.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $hold_file

# worst slack of the paths through a set of pins, or "none"
proc worst_through {pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return none }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# worst transition at the far end of a set of partition pins: at an input pin itself, at the top's loads of an output
proc far_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set ends $pin
    if {[get_property $pin direction] eq "output"} {
      set ends [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
    foreach end $ends {
      set slew [get_property $end slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# A bus net must reach its far pin at least 20% inside the 320 ps transition limit of a partition pin or a top
# register at SS (Megapode-RMP floorplan, Bus plan).
set bus_slew_limit 256.0

# each bus between the levels, for each partition
set buses {
  {request {req_valid req_data*}}
  {credit req_credit}
  {completion cpl*}
  {configuration {cfg_valid cfg_data*}}
}
set bus_file [open $report_dir/buses.$mode.[string tolower $corner].txt w]
foreach partition $partitions {
  foreach bus $buses {
    lassign $bus name patterns
    set pins [get_pins [lmap pattern $patterns { string cat $partition / $pattern }]]
    if {![llength $pins]} {
      fail "$partition has no $name pins"
      continue
    }
    set late [worst_through $pins max]
    set early [worst_through $pins min]
    set slew [format %.1f [far_slew $pins]]
    puts "flat timing: bus $partition $name setup $late ps, hold $early ps, transition $slew ps"
    puts $bus_file "$partition $name $late $early $slew"
    if {$mode eq "func" && ($late eq "none" || $early eq "none")} { fail "$partition $name has no timed path" }
    if {$corner eq "SS" && $slew > $bus_slew_limit} { fail "$partition $name reaches its far pin in $slew ps" }
  }
}
close $bus_file

# mean clock arrival at the registers of each level
proc mean_arrival {pins} {
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e9} continue
    lappend times $arrival
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set top_pins {}
set partition_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {$owner in $partitions} {
    dict lappend partition_pins $owner $pin
  } else {
    lappend top_pins $pin
  }
}
set top_mean [mean_arrival $top_pins]
if {$top_mean eq ""} {
  fail "no clocked registers at the top"
} else {
  puts [format "flat timing: top registers %d, mean clock arrival %.1f ps" [llength $top_pins] $top_mean]

  # Each partition's registers must be clocked within the window of the clock feed, which the port budgets carry:
  # -15 to +15 ps from the top's mean at SS, and never early at FF, where an early partition eats the ports' hold
  # (Megapode-RMP floorplan, Clock plan).
  set window [expr {$corner eq "FF" ? {0.0 15.0} : {-15.0 15.0}}]
  foreach partition $partitions {
    set mean [mean_arrival [expr {[dict exists $partition_pins $partition] ? [dict get $partition_pins $partition] : {}}]]
    if {$mean eq ""} {
      fail "no clocked registers in $partition"
      continue
    }
    set offset [expr {$mean - $top_mean}]
    puts [format "flat timing: skew %s registers %d, mean clock arrival %.1f ps, %+.1f ps from the top's" \
      $partition [llength [dict get $partition_pins $partition]] $mean $offset]
    if {$offset < [lindex $window 0] || $offset > [lindex $window 1]} {
      fail [format "%s is clocked %+.1f ps from the top, outside %+.0f to %+.0f ps" $partition $offset {*}$window]
    }
  }
}

# clock insertion delay of each group of registers and SRAMs, late and early, for the integration guide
# Each line: clock, group, sinks, late least, late most, late mean, early least, early most (ps). The last lines give
# the skew of the late arrivals across the whole block and within the top's own sinks.
proc arrival_range {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq "" || abs($max) > 1e9 || abs($min) > 1e9} continue
    lappend late $max
    lappend early $min
  }
  if {![llength $late]} { return "" }
  return [list [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
set insertion_file [open $report_dir/insertion.$mode.[string tolower $corner].txt w]
set groups [list clk top $top_pins]
foreach partition $partitions {
  if {[dict exists $partition_pins $partition]} {
    lappend groups clk $partition [dict get $partition_pins $partition]
  }
}
foreach clock_name {pclk} {
  if {[llength [get_clocks -quiet $clock_name]]} {
    lappend groups $clock_name all [all_registers -clock [get_clocks $clock_name] -clock_pins]
  }
}
foreach {clock_name group pins} $groups {
  set range [arrival_range $pins]
  if {$range eq ""} {
    fail "no clock arrival at the sinks of $clock_name $group"
    continue
  }
  puts $insertion_file [format "%-5s %-8s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $clock_name $group {*}$range]
}
set all_clk [arrival_range [all_registers -clock [get_clocks clk] -clock_pins]]
set top_clk [arrival_range $top_pins]
if {$all_clk ne "" && $top_clk ne ""} {
  puts $insertion_file [format "skew clk all %.1f ps, top %.1f ps" \
    [expr {[lindex $all_clk 2] - [lindex $all_clk 1]}] [expr {[lindex $top_clk 2] - [lindex $top_clk 1]}]]
}
close $insertion_file

# hold of the clk-timed ports
# The top's route stage repairs their hold with a margin more than the SDC asks (flow/rmp_top/port_hold.tcl), for the
# reconvergence credit that its own timing gives and the chip's does not. Flat timing gives none, so what is left of
# the margin shows here, and a port must not miss.
if {$mode eq "func"} {
  source flow/rmp_top/settings.tcl
  source flow/rmp_top/clk_ports.tcl
  foreach {group direction ports} [list outputs -to $clk_outputs inputs -from $clk_inputs] {
    set paths [find_timing_paths $direction $ports -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      fail "no hold path $direction the clk-timed $group"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set port [get_full_name [get_property $path [expr {$group eq "outputs" ? "endpoint" : "startpoint"}]]]
    puts [format "flat timing: port hold %s %s %.1f ps, repaired at the route stage with %g ps more (%s)" $corner \
      $group $slack $port_hold_margin $port]
    if {$slack < 0} { fail [format "%s %s miss hold by %.1f ps" $group $port [expr {-$slack}]] }
  }
}

if {[llength $failures]} {
  puts "flat timing: rmp_top $mode $corner FAIL"
  exit 1
}
puts "flat timing: rmp_top $mode $corner PASS"
