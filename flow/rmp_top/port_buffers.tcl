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

# delay rst_n into the reset bypass
# In mode shift rst_n reaches the D pins of the registers through the bypass, and is held there only by the flow's
# func-mode hold repair, which does not see these paths. With the partitions' registers among those that set the
# ports' reference clock, flat timing put rst_n 1.8 ps short of hold at FF in run top-k4; two steps give it about
# 27 ps more. In mode func the bypass is closed and rst_n feeds only the synchronizer's first stage.
set reset_steps {}
foreach i {0 1} {
  set step [insert_buffer -buffer_cell $reset_delay_cell -load_pins [list u_clk_reset/bypass/A2] \
    -buffer_name reset_bypass_delay_$i -net_name reset_bypass_delay_${i}_net]
  lappend reset_steps [get_full_name $step]
}
set_dont_touch [get_cells $reset_steps]
puts "port buffers: rst_n delayed by [llength $reset_steps] x $reset_delay_cell into the reset bypass"
