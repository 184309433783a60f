# Hand-off constraints: clock reconvergence credit of the outputs
# Against a reference pin, the timer takes that pin's clock path as the capture clock of an output, and credits the
# part of it that the launching register shares (clock reconvergence pessimism). A plain output delay gets no such
# credit, so each output delay is moved by the slack that it lost or gained, port by port.
source flow/stage.tcl
# the finished top, or another top build named by TOP_DIR
if {$level eq "rmp_top" && [info exists ::env(TOP_DIR)]} { set build_dir $::env(TOP_DIR) }
set mode $::env(MODE)
set out_dir build/handoff/$level
set stem $level.$mode.[string tolower $corner]
set resolved $out_dir/work/$stem.resolved.sdc

# time the finished layout with the resolved constraints
read_db $build_dir/final.odb
read_sdc $resolved
read_spef $build_dir/final.spef

# read the slacks under the project's constraints
set expected [dict create]
foreach line [split [string trim [read [open $out_dir/work/$stem.project.slacks]]] "\n"] {
  lassign $line port late early
  dict set expected $port [list $late $early]
}

# move each output delay by its slack difference
set pattern {^(set_output_delay) ([-0-9.e]+) (.*) \[get_ports \{([^\}]+)\}\]$}
set seen [dict create]
set moved 0
set text {}
foreach line [split [read [open $resolved]] "\n"] {
  if {![string match "set_output_delay*" $line]} {
    lappend text $line
    continue
  }
  if {![regexp $pattern $line -> command delay middle port]} { error "handoff sdc: unparsed line: $line" }
  set side [expr {[string match "*-max*" $middle] ? "max" : "min"}]
  if {[dict exists $seen $port $side]} { error "handoff sdc: $port has two -$side output delays" }
  dict set seen $port $side 1
  set now [get_property [get_ports $port] slack_$side]
  set want [lindex [dict get $expected $port] [expr {$side eq "max" ? 0 : 1}]]
  if {$now eq "INF" || $want eq "INF"} {
    if {$now ne $want} { error "handoff sdc: $port $side slack $now, project's $want" }
    lappend text $line
    continue
  }
  set gap [expr {$now - $want}]
  set delay [expr {$side eq "max" ? $delay + $gap : $delay - $gap}]
  lappend text [format "%s %.3f %s \[get_ports \{%s\}\]" $command $delay $middle $port]
  incr moved
}

# give each exception its reason, as the project's constraints do
# The writer drops comments, and an exception of the hand-off SDC must carry its reason as well.
proc reason {statement} {
  if {[string match "set_case_analysis*" $statement]} {
    return "Mode func holds the test controls at 0 and mode shift at 1."
  }
  if {[string match "*meta_q*" $statement]} {
    return "In mode shift test_mode takes the reset past its synchronizer, and meta_q drives only sync_q, which\n#\
      shifts from its scan input, so the hold of this capture is not checked."
  }
  if {[regexp {rst_n|presetn} $statement]} {
    return "The resets enter only the first synchronizer stage, so they are asynchronous. Their delay is bounded\n#\
      to one clk period so that the second stage sees them in time, and hold is not checked."
  }
  if {[string match "*get_clocks {clk}*" $statement] && [string match "*get_clocks {pclk}*" $statement]} {
    return "Every word between clk and pclk is held for two cycles of the receiving clock behind a synchronized\n#\
      handshake, so each path is bounded to one clk period and hold is not checked across."
  }
  error "handoff sdc: no reason known for: $statement"
}

set commented {}
set statement {}
set explained 0
foreach line $text {
  if {$statement eq "" && ![regexp {^(set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing)} $line]} {
    lappend commented $line
    continue
  }
  lappend statement $line
  if {[string index $line end] eq "\\"} continue
  lappend commented "# [reason [join $statement { }]]"
  lappend commented {*}$statement
  set statement {}
  incr explained
}

set out [open $out_dir/$stem.sdc w]
puts $out [join $commented "\n"]
close $out
puts "handoff sdc: wrote $out_dir/$stem.sdc, $moved output delays moved by their clock reconvergence credit, $explained exceptions explained"
