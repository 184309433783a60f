# Block views for the top
# Each corner's timing view is written in a session of its own, so that no view takes another corner's delays.
source flow/stage.tcl

# write the abstract once, with the slow corner
# Its obstructions are the block's own shapes, not grown and merged: a merged shape can end one spacing short of a pin,
# which the level above then reports as a spacing fault at that pin (12 faults at three pins of every partition in
# run top-k1). flow/abstract_compact.py then keeps them as written near the edges and merges the interior below M6.
if {$corner eq "SS"} { write_abstract_lef -bloat_factor 0 $build_dir/$level.detailed.lef }

# time the views without the ports' driving cells, which the top supplies itself
set views_sdc $build_dir/views.sdc
set text [read [open $sdc_file]]
set out [open $views_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $out $line }
}
close $out
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set view ${level}_[string tolower $corner]
write_timing_model -library_name $view $build_dir/$view.lib
puts "abstract: wrote $build_dir/$view.lib"
