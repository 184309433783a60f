# Bus repeaters
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# a partition pin's bus net, its height and side, or nothing for other pins and constants
proc bus_pin {term} {
  global dbu
  set net [$term getNet]
  if {$net eq "NULL" || ![regexp {^(req_|cfg_|cpl)} [[$term getMTerm] getName]] || [$net isDoNotTouch]} { return {} }
  lassign [$term getAvgXY] found x y
  return [list $net [expr {$y / double($dbu)}] [expr {[$term isInputSignal] ? "in" : "out"}]]
}

# plain name of a pin for new instances and nets
proc plain {text} { return [string map {[ _ ] {} / _ . _} $text] }

# note a new cell for its island's fence, if it has one, and to be kept from repair
set added [dict create]
set kept {}
proc keep {cell {island ""}} {
  global block added kept
  if {$island ne ""} { [$block findGroup $island] addInst [$block findInst [get_full_name $cell]] }
  lappend kept [get_full_name $cell]
  dict incr added [expr {$island eq "" ? "end" : $island}]
}

# give every bus into a partition a strong end buffer beside its driver where it has none
# Synthesis drives some bus nets straight from an inverter, which repair leaves over 150 um of wire.
set end_cell BUFx16f_ASAP7_75t_L
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  foreach term [[$block findInst $name] getITerms] {
    lassign [bus_pin $term] net y side
    if {$side ne "in"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x0 y0
    set cell [insert_buffer -buffer_cell $end_cell -net [$net getName] \
      -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] \
      -buffer_name bus_end_[plain [$net getName]] -net_name bus_end_[plain [$net getName]]_net]
    keep $cell
  }
}

# an island's column for new repeaters, near its middle
proc island_x {island} {
  global block dbu
  set box [lindex [[$block findRegion $island] getBoundaries] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - 1.0}]
}

# repeat the far partitions' buses in the island about halfway to them, at the height of the pin served
# Synthesis gives each partition its own copy of the configuration bus, so it is repeated like the other buses.
set repeater_in BUFx12f_ASAP7_75t_L
set repeater_out BUFx8_ASAP7_75t_L
foreach {name island} {u_chan2 island1 u_chan3 island2} {
  set x [island_x $island]
  foreach term [[$block findInst $name] getITerms] {
    lassign [bus_pin $term] net y side
    if {$net eq ""} continue
    set pin [[$term getMTerm] getName]
    if {$side eq "in"} {
      set cell [insert_buffer -buffer_cell $repeater_in -load_pins [list $name/$pin] -location [list $x $y] \
        -buffer_name bus_repeater_[plain $name/$pin] -net_name bus_repeater_[plain $name/$pin]_net]
    } else {
      set cell [insert_buffer -buffer_cell $repeater_out -net [$net getName] -location [list $x $y] \
        -buffer_name bus_repeater_[plain $name/$pin] -net_name bus_repeater_[plain $name/$pin]_net]
    }
    keep $cell $island
  }
}

# keep the new cells and their nets from repair
# Only now, since a net under dont_touch takes no further buffer.
foreach name $kept {
  set_dont_touch [get_cells $name]
  foreach pin {A Y} { set_dont_touch [get_nets -of_objects [get_pins $name/$pin]] }
}

# hold every bus net to the band's layers
source flow/rmp_top/nets.tcl
dict for {where count} $added { puts "bus repeaters: $count in $where" }
