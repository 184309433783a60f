# Kit views
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

# read the technology, cells and SRAMs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_256x32 fakeram7_64x28 fakeram_256x64} {
  read_lef $platform/lef/$sram.lef
}

# read the corners of CORNERS (the slow one alone by default) in both flavours
# With several corners each library goes to its own timing corner, named in lower case.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
set corner [lindex $corners 0]
set corner_flag {}
if {[llength $corners] > 1} { define_corners {*}[string tolower $corners] }
foreach each $corners {
  if {[llength $corners] > 1} { set corner_flag [list -corner [string tolower $each]] }
  foreach vt {LVT SLVT} {
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_AO_${vt}_${each}_nldm_211120.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_INVBUF_${vt}_${each}_nldm_220122.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_OA_${vt}_${each}_nldm_211120.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${each}_nldm_211120.lib.gz
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${each}_nldm_220123.lib
  }
  foreach sram {fakeram7_256x32 fakeram7_64x28 fakeram_256x64} {
    read_liberty {*}$corner_flag $lib_dir/$sram.lib
  }
}

set_thread_count 4
