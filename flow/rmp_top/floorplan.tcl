# Top floorplan
source flow/stage.tcl

# read the netlist
read_verilog $build_dir/synth.v
link_design $level

read_sdc $sdc_file
source $platform/setRC.tcl

# outline and rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# place the partitions west to east in orientation R0
set partitions [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmp_chan"} continue
  $inst getName
}]]
if {$partitions ne {u_chan0 u_chan1 u_chan2 u_chan3}} { error "floorplan: partitions are $partitions" }
set x $block_west
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $block_bottom] -orientation R0 -exact
  puts "floorplan: $name at $x $block_bottom R0"
  set x [expr {$x + $block_pitch}]
}

# place the bitmap SRAMs
set bitmap [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $bitmap] != 2} { error "floorplan: expected 2 bitmap SRAMs, found [llength $bitmap]" }
foreach name $bitmap spot $bitmap_srams {
  lassign $spot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts "floorplan: $name at $x $y $orient"
}

# place the west pins
set y $west_pin_top
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $west_pin_step}]
}
if {$y < $core_margin_y} { error "floorplan: west pins run off the edge at $y" }

# place each partition's south pins on the south edge straight below, in the partition's order
set placed 0
foreach name $partitions {
  set inst [$block findInst $name]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set box [[lindex [[$term getMTerm] getMPins] 0] getBBox]
    if {[$box yMin] > 0} continue
    set ports [$net getBTerms]
    if {[llength $ports] != 1} { error "floorplan: $name/[[$term getMTerm] getName] reaches [llength $ports] ports" }
    lassign [$term getAvgXY] found x_dbu y_dbu
    set x [expr {$x_dbu / double([$block getDbUnitsPerMicron])}]
    place_pin -pin_name [[lindex $ports 0] getName] -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    incr placed
  }
}
puts "floorplan: $placed south pins placed under the partitions"

# clear the row of partitions and its channels of rows and cells, down to the south edge
# The top places no cell over or under the partitions, and in the channels only the islands' cells below. A placement
# blockage alone would leave the rows, and taps would land there, so the rows are cut as well.
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round($west_end_east * $dbu)}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $cut} continue
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x0 y0
  if {$y0 + [$site getHeight] <= round($port_strip_top * $dbu)} { lappend strip_rows [list $y0 $orient] }
  odb::dbRow_destroy $row
  set sites [expr {($cut - $x0) / $width}]
  if {$sites > 0} { odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites $width }
}

# give each partition a fenced pocket of rows under its south pins, for the buffers of the top's south ports
# The fence admits only those buffers, so that no repair puts repeaters there.
set site [[lindex [$block getRows] 0] getSite]
set width [$site getWidth]
set pockets {}
foreach name $partitions {
  set inst [$block findInst $name]
  set west [expr {[[$inst getBBox] xMin] + round($port_pocket_west * $dbu)}]
  set west [expr {($west / $width) * $width}]
  set east [expr {[[$inst getBBox] xMin] + round($port_pocket_east * $dbu)}]
  set sites [expr {($east - $west) / $width}]
  foreach row $strip_rows {
    lassign $row y0 orient
    odb::dbRow_create $block ${name}_ports_$y0 $site $west $y0 $orient HORIZONTAL $sites $width
  }
  set y1 [expr {round($port_strip_top * $dbu)}]
  set region [odb::dbRegion_create $block ${name}_ports]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west 0 [expr {$west + $sites * $width}] $y1
  odb::dbGroup_create $region ${name}_ports
  lappend pockets [list [expr {$west / double($dbu)}] [expr {($west + $sites * $width) / double($dbu)}]]
}

# find an island of whole sites in each channel, clear of both partitions
set islands {}
foreach west_name [lrange $partitions 0 end-1] east_name [lrange $partitions 1 end] {
  set west [expr {[[[$block findInst $west_name] getBBox] xMax] + round($island_clearance * $dbu)}]
  set west [expr {(($west + $width - 1) / $width) * $width}]
  set east [expr {[[[$block findInst $east_name] getBBox] xMin] - round($island_clearance * $dbu)}]
  set east [expr {$west + (($east - $west) / $width) * $width}]
  lappend islands [list $west $east]
}

# block placement everywhere east of the west end but in the pockets and the islands
set x $west_end_east
foreach island $islands {
  lassign [lmap edge $island { expr {$edge / double($dbu)} }] west east
  create_blockage -region [list $x $port_strip_top $west $die_height]
  create_blockage -region [list $west $port_strip_top $east $island_bottom]
  create_blockage -region [list $west $island_top $east $die_height]
  set x $east
}
create_blockage -region [list $x $port_strip_top $die_width $die_height]
set x $west_end_east
foreach pocket $pockets {
  lassign $pocket west east
  create_blockage -region [list $x 0 $west $port_strip_top]
  set x $east
}
create_blockage -region [list $x 0 $die_width $port_strip_top]

# keep rows clear of the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# give each island its rows, a tap at the west end of each row, and a fence of its own
# The rows come after the tap command, which would cut them to the macro halo and drop them as too short for a tap.
# The fence admits only the clock feed and the bus repeaters, so that no repair buffer lands in a channel.
set orients [dict create]
foreach row [$block getRows] { dict set orients [lindex [$row getOrigin] 1] [$row getOrient] }
set tap_master [[ord::get_db] findMaster $tap_cell]
set bottom [expr {round($island_bottom * $dbu)}]
set top [expr {round($island_top * $dbu)}]
set index 0
foreach island $islands {
  incr index
  lassign $island west east
  set rows 0
  for {set y $bottom} {$y + [$site getHeight] <= $top} {incr y [$site getHeight]} {
    set orient [dict get $orients $y]
    odb::dbRow_create $block island${index}_row_$rows $site $west $y $orient HORIZONTAL [expr {($east - $west) / $width}] $width
    set tap [odb::dbInst_create $block $tap_master island${index}_tap_$rows]
    $tap setOrient $orient
    $tap setLocation $west $y
    $tap setPlacementStatus FIRM
    incr rows
  }
  set region [odb::dbRegion_create $block island$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top
  odb::dbGroup_create $region island$index
  puts [format "floorplan: island%d from %.3f to %.3f um, %d rows with taps" $index [expr {$west / double($dbu)}] \
    [expr {$east / double($dbu)}] $rows]
}

save_stage floorplan
