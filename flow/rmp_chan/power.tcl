# Partition power grid
source flow/stage.tcl

# connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over the whole core, M6 straps south and north of the band
# The band keeps M6 free for the top's request spine, so the M6 straps come in two sets that stop short of it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
set south_count [expr {int(($band_bottom - $core_margin_y - $offset - 2 * $width - $spacing) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $south_count
set north_offset [expr {ceil(($band_top - $core_margin_y + 0.5) / 0.064) * 0.064}]
set north_count [expr {int(($core_height - $north_offset - 2 * $width - $spacing) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $north_offset \
  -number_of_straps $north_count
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# join the SRAMs' M4 supply pins from M5
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_x]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
