# Top power grid
source flow/stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# keep the core's rails off the islands, which get their grid in the second pass
# Rails of the core on the islands' rows would reach no M5 strap under the obstructions below, and the grid
# generator stops on such channels (PDN-0179).
set islands {}
foreach region [$block getRegions] {
  if {![string match island* [$region getName]]} continue
  set_voltage_domain -name [$region getName] -region [$region getName] -power VDD -ground VSS
  lappend islands [$region getName]
}

# keep the core's M5, M6 and M7 straps to the west end and the strip of port buffer pockets under the partitions
# The core grid has no region of its own, so temporary obstructions over the partitions and channels stop these
# layers there. They are removed once the core grid is built.
set fences {}
foreach layer {M5 M6 M7} {
  lappend fences [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($west_end_east * $dbu)}] [expr {round($port_strip_top * $dbu)}] [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
}

# rails, straps and the M8 and M9 mesh of the core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want wider spacing between these vias than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# join the SRAMs' M4 pins from M5
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list $macro_halo_x $macro_halo_x]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach fence $fences { odb::dbObstruction_destroy $fence }

# M7 straps over each partition, joined to its M6 pins and to the core's M8
# They come in a second pass, after the obstructions that kept the core's M7 off the partitions are gone.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_wires -existing
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rmp_chan -halo {0 0}
lassign $partition_m7_strap width spacing pitch offset
add_pdn_stripe -grid partitions -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}

# rails and M5 straps in each island, joined by stacked vias to the M8 mesh that crosses it
# An island has no M6 or M7 strap of its own, which would cut the bus tracks that turn down through the channel.
foreach island $islands { set_voltage_domain -name $island -region $island -power VDD -ground VSS }
define_pdn_grid -name islands -voltage_domains $islands
add_pdn_stripe -grid islands -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid islands -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid islands -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid islands -layers {M1 M2}
add_pdn_connect -grid islands -layers {M2 M5}
add_pdn_connect -grid islands -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2 -max_columns 1
pdngen -dont_add_pins
puts "power: [llength $islands] islands with their own rails and M5 straps"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
