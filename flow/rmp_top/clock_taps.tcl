# Partition clock taps
set block [ord::get_db_block]
set db [ord::get_db]

# mean clock arrival at the top's own registers
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "rmp_chan" || [string match fakeram* $cell]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock taps: %d top registers, mean arrival %.1f ps" [llength $arrivals] $top_mean]

# feed each partition's clock pin from the tree net whose arrival puts its registers at the top's mean
# The tree builder times the unrepeated wires to the partitions at placement values, about twice as slow as they
# route, and so taps the far partitions too early. The delay from the tap to the partitions' registers is the one
# flat timing measured on the extracted layout.
foreach {name delay} $partition_tap_delays {
  set target [expr {$top_mean - $delay}]
  set net [[[$block findInst $name] findITerm clk] getNet]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y

  # pick the tree buffer near the present driver whose output arrival is closest to the target
  set best ""
  set best_gap 1e9
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || $inst eq $driver} continue
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_reach * [$block getDbUnitsPerMicron]} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {abs($arrival - $target) < $best_gap} {
      set best $inst
      set best_gap [expr {abs($arrival - $target)}]
    }
  }
  if {$best eq ""} { error "clock taps: no tree buffer within $tap_reach um of [$driver getName]" }

  # move the partition's clock net onto a new buffer fed from that tap, and drop the old driver
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_clock_tap]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  set old_output [$net getFirstOutput]
  $old_output disconnect
  [$buffer findITerm Y] connect $net
  set old_input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver

  # remove tree buffers that now drive nothing, up to the first one that still has loads
  while {$old_input ne "NULL"} {
    set loads [lmap term [$old_input getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] || [llength [$old_input getBTerms]]} break
    set upstream [[$old_input getFirstOutput] getInst]
    if {![string match clkbuf_* [$upstream getName]]} break
    set next [[$upstream findITerm A] getNet]
    puts "clock taps: removed [$upstream getName], which drove nothing"
    odb::dbInst_destroy $upstream
    odb::dbNet_destroy $old_input
    set old_input $next
  }
  puts [format "clock taps: %s from %s (%.1f ps, target %.1f ps)" $name [$best getName] \
    [get_property [get_pins [$best getName]/Y] arrival_max_rise] $target]
}
