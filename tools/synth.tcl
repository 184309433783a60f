# Synthesis of one level
# Usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILE_LIST [BLACK_BOX ..]

lassign $argv top out_dir sdc file_list
set black_boxes [lrange $argv 4 end]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
file mkdir $out_dir
puts "synth: $top into $out_dir"

# read the slow corner, LVT first (it sets the units), then SLVT, then the SRAMs
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach sram {fakeram7_256x32 fakeram7_64x28 fakeram_256x64} {
  read_liberty $lib_dir/$sram.lib
}
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef

# bar cells without a scan twin, the weak cells and the scan cells themselves
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFLQN* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL}

# keep registers by name and polarity, so that the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the sources
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
# keep the reset synchronizers whole, so that case analysis on test_mode sees their bypass multiplexer
set_keep_hierarchy -ports reset_sync

foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
set_thread_count 4

read_sdc -read_dir /opt/signoff $sdc

# build
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
