# Stage frame
# Each stage script sources this first. LEVEL names the design, and the previous stage's database is read if PREVIOUS
# is set.

set level $::env(LEVEL)
set build_dir build/$level
source flow/$level/settings.tcl
source flow/libs.tcl

# read the hardened blocks' views
foreach block $hard_blocks {
  read_lef build/$block/$block.lef
  foreach each $corners {
    set flag [expr {[llength $corners] > 1 ? [list -corner [string tolower $each]] : {}}]
    read_liberty {*}$flag build/$block/${block}_[string tolower $each].lib
  }
}

if {[info exists ::env(PREVIOUS)] && $::env(PREVIOUS) ne ""} {
  read_db $build_dir/$::env(PREVIOUS).odb
  read_sdc $sdc_file
  if {[file exists flow/$level/nets.tcl]} { source flow/$level/nets.tcl }
}

# wire values of the kit
source $platform/setRC.tcl
set_dont_use $dont_use

proc save_stage {name} {
  global build_dir

  # connect the supply pins of cells added in this stage
  global_connect
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "stage: wrote $build_dir/$name.odb"
}

proc report_stage {name} {
  global build_dir
  set report $build_dir/$name.timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  puts "stage: $name worst slack [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}
