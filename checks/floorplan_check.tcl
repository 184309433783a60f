# Floorplan and scan check
# Run from the repository's root: LEVEL=rmp_chan PREVIOUS=detail_place <layout tool> -exit checks/floorplan_check.tcl
source flow/stage.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
set checked 0

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc expect {condition message} {
  global failures checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
    puts "floorplan check: FAIL $message"
  }
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [[$inst getBBox] xMin] $inst] }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc pin_box {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { return {} }
  set pins [$port getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
}

# check pins: side, layer and order
proc check_pins {block pins side layer low high} {
  set last ""
  foreach name $pins {
    set box [pin_box $block $name]
    expect {[llength $box] == 5} "pin $name is not placed"
    if {[llength $box] != 5} continue
    lassign $box x1 y1 x2 y2 pin_layer
    expect {$pin_layer eq $layer} "pin $name is on $pin_layer, not $layer"
    if {$side eq "west"} {
      expect {$x1 == 0} "pin $name is not on the west edge"
      set place [expr {($y1 + $y2) / 2}]
      expect {$place >= $low && $place <= $high} "pin $name at y $place lies outside $low to $high"
      if {$last ne ""} { expect {$place < $last} "pin $name is out of order" }
    } else {
      expect {$y1 == 0} "pin $name is not on the south edge"
      set place [expr {($x1 + $x2) / 2}]
      expect {$place >= $low && $place <= $high} "pin $name at x $place lies outside $low to $high"
      if {$last ne ""} { expect {$place > $last} "pin $name is out of order" }
    }
    set last $place
  }
}

# utilization: cells, taps and macros over the core, fill and decap cells aside
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[$master isBlock] || [$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW ENDCAP ENDCAP_PRE}} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "floorplan check: utilization %.1f%% of %.1f um2" $utilization $core_area]
if {[info exists utilization_target]} {
  expect {abs($utilization - $utilization_target) <= $utilization_tolerance} \
    [format "utilization %.1f%% is off the target of %.0f%%" $utilization $utilization_target]
}

# routing layers: no signal pin or wire above the top layer, none on M6 in the band
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set band_shapes 0
set high_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { incr high_shapes }
      if {$layer eq "M6" && [info exists band_bottom] &&
          [um [$shape yMax]] > $band_bottom && [um [$shape yMin]] < $band_top} { incr band_shapes }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set routing_level [[$box getTechLayer] getRoutingLevel]
      if {$routing_level > $top_level && [$port getSigType] ni {POWER GROUND}} { incr high_shapes }
      if {[[$box getTechLayer] getName] eq "M6" && [info exists band_bottom] &&
          [um [$box yMax]] > $band_bottom && [um [$box yMin]] < $band_top} { incr band_shapes }
    }
  }
}
expect {$high_shapes == 0} "$high_shapes signal shapes lie above $top_routing_layer"

# the M6 band of the partition: no supply wire, via, pin or obstruction either
if {[info exists band_bottom]} {
  foreach net [$block getNets] {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        set layers {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {"M6" in $layers && [um [$box yMax]] > $band_bottom && [um [$box yMin]] < $band_top} { incr band_shapes }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [um [$box yMax]] > $band_bottom && [um [$box yMin]] < $band_top} {
      incr band_shapes
    }
  }
  puts [format "floorplan check: M6 band from %.3f to %.3f um" $band_bottom $band_top]
  expect {$band_shapes == 0} "$band_shapes shapes on M6 in the band"
  expect {abs($band_bottom / [um [[$block getDieArea] dy]] - 0.55) < 0.005} "the band does not start at 55% of the height"
  expect {abs(($band_top - $band_bottom) / [um [[$block getDieArea] dy]] - 1.0 / 3) < 0.005} "the band is not a third of the height"
}

# island cells: the clock feed, the bus repeaters, the islands' taps and fill, each inside an island's fence
# The feed and the repeaters must also be members of that island's group, so that the placer keeps them there.
set island_boxes [dict create]
foreach region [$block getRegions] {
  if {[string match island* [$region getName]]} { dict set island_boxes [$region getName] [lindex [$region getBoundaries] 0] }
}
proc island_cell {inst} {
  global island_boxes
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict for {island fence} $island_boxes {
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] ||
        [$box yMax] > [$fence yMax]} continue
    set group [$inst getGroup]
    set member [expr {$group ne "NULL" && [$group getName] eq $island}]
    if {[regexp {^(clock_feed_|bus_repeater_)} $name]} { return $member }
    if {[string match ${island}_tap_* $name] || [regexp {^(FILLER|DECAP)} $master]} { return 1 }
    return 0
  }
  return 0
}

# macros: orientation, place and keep-out
foreach rule $macro_rules {
  lassign $rule master orients
  set insts [macros_of $block $master]
  expect {[llength $insts] == [llength $orients]} "[llength $insts] instances of $master, expected [llength $orients]"
  foreach inst $insts orient $orients {
    if {$inst eq ""} continue
    expect {[$inst getOrient] eq $orient} "[$inst getName] is [$inst getOrient], not $orient"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is not fixed"
    if {[info exists band_bottom] && $master ne "rmp_chan"} {
      expect {[um [[$inst getBBox] yMax]] <= $band_bottom} "[$inst getName] reaches into the band"
    }
  }
}
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $macro_halo_x * $dbu}] [$box yMin] [expr {[$box xMax] + $macro_halo_x * $dbu}] [$box yMax] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [island_cell $inst]} continue
  set box [$inst getBBox]
  foreach zone $keep_out {
    lassign $zone x1 y1 x2 y2 name
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} { puts "floorplan check: [$inst getName] lies in the keep-out of $name" }
    }
  }
}
expect {$intruders == 0} "$intruders cells in macro keep-outs"

# level's own rules
if {$level eq "rmp_chan"} {
  set remap [macros_of $block fakeram7_256x32]
  if {[llength $remap] == 4} {
    lassign [lmap inst $remap { $inst getBBox }] w0 w1 w2 w3
    expect {[$w1 xMin] - [$w0 xMax] > 0 && [$w3 xMin] - [$w2 xMax] > 0} "a remap pair has no logic column between its pin edges"
    expect {[$w2 xMin] == [$w1 xMax]} "the two remap pairs do not stand back to back"
  }
  set device [lindex [macros_of $block fakeram7_64x28] 0]
  if {$device ne ""} {
    expect {[um [[$device getBBox] yMin]] - [um [$core yMin]] <= 2.0} "the device remap SRAM is not at the south edge"
  }
  check_pins $block $west_pins west $west_pin_layer $band_bottom $band_top
  check_pins $block $south_pins south $south_pin_layer 0 [um [[$block getDieArea] xMax]]
} else {
  set partitions [macros_of $block rmp_chan]
  set names [lmap inst $partitions { $inst getName }]
  expect {$names eq {u_chan0 u_chan1 u_chan2 u_chan3}} "partitions west to east are $names"

  # one island in each channel, every row of it with a tap at its west end
  expect {[dict size $island_boxes] == [llength $partitions] - 1} "[dict size $island_boxes] islands for [llength $partitions] partitions"
  set taps [dict create]
  foreach tap [$block getInsts] {
    if {[string match island*_tap_* [$tap getName]]} { dict set taps [$tap getLocation] 1 }
  }
  dict for {island fence} $island_boxes {
    set rows 0
    set tapped 0
    foreach row [$block getRows] {
      if {![string match ${island}_row_* [$row getName]]} continue
      incr rows
      set row_box [$row getBBox]
      expect {[$row_box xMin] >= [$fence xMin] && [$row_box xMax] <= [$fence xMax] && [$row_box yMin] >= [$fence yMin] &&
        [$row_box yMax] <= [$fence yMax]} "[$row getName] lies outside the fence of $island"
      if {[dict exists $taps [list [$row_box xMin] [$row_box yMin]]]} { incr tapped }
    }
    puts [format "floorplan check: %s from %.3f to %.3f um, %d rows, %d with a tap at the west end" $island \
      [um [$fence xMin]] [um [$fence xMax]] $rows $tapped]
    expect {$rows > 0 && $tapped == $rows} "$island has [expr {$rows - $tapped}] rows of $rows without a tap at the west end"
  }
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    expect {[um [$box yMin]] == $block_bottom} "[$inst getName] is not on the south row"
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      puts [format "floorplan check: channel west of %s %.3f um" [$inst getName] $channel]
      expect {$channel >= 10.0 && $channel <= 12.0} "channel west of [$inst getName] is $channel um"
      set crowd 0
      set island_cells 0
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMax] > [$previous xMax] && [$cbox xMin] < [$box xMin] && [$cbox yMax] > [$box yMin]} {
          if {[island_cell $cell]} {
            incr island_cells
            continue
          }
          incr crowd
          if {$crowd <= 5} { puts "floorplan check: [$cell getName] lies in the channel west of [$inst getName]" }
        }
      }
      puts "floorplan check: $island_cells island cells in the channel west of [$inst getName]"
      expect {$crowd == 0} "$crowd cells in the channel west of [$inst getName] outside an island or not of it"
    }
    set previous $box
  }
  set over 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cbox [$cell getBBox]
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[$cbox xMin] < [$box xMax] && [$cbox xMax] > [$box xMin] && [$cbox yMin] < [$box yMax] && [$cbox yMax] > [$box yMin]} { incr over }
    }
  }
  expect {$over == 0} "$over cells over the partitions"
  check_pins $block $west_pins west $west_pin_layer 0 [um [[$block getDieArea] yMax]]
  foreach inst $partitions {
    set k [string index [$inst getName] end]
    set box [$inst getBBox]
    set south {}
    foreach name [concat [lmap j {0 1 2 3} { string cat "scan_in\[" [expr {5 + 4 * $k + $j}] "\]" }] \
                        sch${k}_crd_valid sch${k}_crd_copy sch${k}_crd_fail [bus sch${k}_crd_id 6] sch${k}_ready \
                        sch${k}_cmd_valid [bus sch${k}_cmd 64] \
                        [lmap j {0 1 2 3} { string cat "scan_out\[" [expr {5 + 4 * $k + $j}] "\]" }]] {
      lappend south $name
    }
    check_pins $block $south south $south_pin_layer [um [$box xMin]] [um [$box xMax]]
  }
}

# scan chains: walk each from scan_in to scan_out through buffers
# From each net the search goes breadth first through buffers and inverters to the one SI pin or scan_out port that
# it feeds, since repair may have buffered a flop's output for its functional loads too.
proc next_link {net port} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$port\]"} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return {}
}

set on_chain [dict create]
set chain_count 0
foreach domain $scan_domains {
  lassign $domain clock ports
  set members [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -cells] { dict set members [string map {\\ ""} [get_full_name $cell]] 1 }
  foreach port $ports {
    set term [$block findBTerm "scan_in\[$port\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL" && $length < 100000} {
      lassign [next_link $net $port] kind object
      if {$kind eq "port"} {
        set reached 1
        break
      }
      if {$kind ne "flop"} break
      set name [string map {\\ ""} [$object getName]]
      expect {![dict exists $on_chain $name]} "$name is on two chains"
      expect {[dict exists $members $name]} "$name on the $clock chain $port is not clocked by $clock"
      if {[dict exists $on_chain $name]} break
      dict set on_chain $name $port
      incr length
      set last $name
      set net [[$object findITerm QN] getNet]
    }
    expect {$reached} "chain $port does not reach scan_out\[$port\]"
    expect {$length > 0} "chain $port holds no flop"
    expect {![string match $scan_exclude $last]} "chain $port ends on a synchronizer's first stage"
    puts "floorplan check: chain $port on $clock holds $length flops"
    incr chain_count
  }
}
set missing 0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $scan_exclude $name]} {
    incr excluded
    expect {![dict exists $on_chain $name]} "$name is a synchronizer's first stage on a chain"

    # a reset synchronizer's first stage must feed one D pin of a scan flop, through single buffers or inverters at
    # most, which its test-mode hold exception rests on
    if {![llength [lmap pattern $reset_first_stages { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set out [$inst findITerm QN]
    if {$out eq "NULL"} { set out [$inst findITerm Q] }
    set net [$out getNet]
    set sink ""
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set net [[[$load getInst] findITerm Y] getNet]
        continue
      }
      set sink "$master/[[$load getMTerm] getName]"
      break
    }
    expect {[string match SDFH*/D $sink]} "$name does not drive exactly one scan flop's D pin"
  } elseif {![dict exists $on_chain $name]} {
    incr missing
    if {$missing <= 5} { puts "floorplan check: $name is on no chain" }
  }
}
expect {$missing == 0} "$missing flops on no chain"
puts "floorplan check: $chain_count chains, [dict size $on_chain] flops on them, $excluded first stages off them"

if {[llength $failures]} {
  error "floorplan check: [llength $failures] of $checked checks failed"
}
puts "floorplan check: pass, $checked checks"
