# Scan flop swap
source flow/stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan swap: scan_en drives no net" }

# swap every flop but the synchronizers' first stages for its scan twin, shifting under scan_en
# The twin has two more pins, which the database's own master swap refuses, so each flop is rebuilt under its name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} continue
  set name [$inst getName]
  if {[string match $scan_exclude $name]} {
    lappend kept $name
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] "${name}.scan_twin"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# report what is left unscanned
set plain [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] || [string match $scan_exclude [$inst getName]]} continue
  list [$inst getName] $master
}]
if {[llength $plain]} { error "scan swap: flops without a scan twin: [lrange $plain 0 9]" }
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept { puts "scan swap: kept $name" }

save_stage scan_swap
