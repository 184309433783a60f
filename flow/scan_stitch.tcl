# Scan chain stitching by location
source flow/stage.tcl

set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_$pin"]
    $term connect $net
  }
  return $net
}

# order the flops of one clock in stripes that run east and west in turn
proc snake_order {insts stripe} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set stripe [expr {int($scan_stripe * [$block getDbUnitsPerMicron])}]
set lengths {}
foreach domain $scan_domains {
  lassign $domain clock ports

  # collect the scan flops of this clock
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set ordered [snake_order $flops $stripe]
  set count [llength $ports]
  set per_chain [expr {([llength $ordered] + $count - 1) / $count}]

  # link each chain from its scan_in port to its scan_out port
  foreach port $ports {
    set chain [lrange $ordered 0 [expr {$per_chain - 1}]]
    set ordered [lrange $ordered $per_chain end]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst QN]
    }

    # take the scan_out port off its tie, keeping the port buffer
    set out_net [port_net $block "scan_out\[$port\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie_net [$input getNet]
      $input connect $previous
    } else {
      set tie_net $out_net
      [$block findBTerm "scan_out\[$port\]"] connect $previous
    }

    # remove the tie once nothing reads it
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tie_net
    }
    lappend lengths "$clock/scan_in\[$port\]:[llength $chain]"
  }
}
puts "scan stitch: chains $lengths"

save_stage scan_stitch
