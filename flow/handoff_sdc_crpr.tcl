# Hand-off constraints: clock reconvergence credit of the outputs
# Against a reference pin, the timer takes that pin's clock path as the capture clock of an output, and credits the
# part of it that the launching register shares (clock reconvergence pessimism). A plain output delay gets no such
# credit, so each output delay is moved by the slack that it lost or gained, port by port.
source flow/stage.tcl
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

set out [open $out_dir/$stem.sdc w]
puts $out [join $text "\n"]
close $out
puts "handoff sdc: wrote $out_dir/$stem.sdc, $moved output delays moved by their clock reconvergence credit"
