# Top power grid
source flow/stage.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
pdngen -dont_add_pins

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
