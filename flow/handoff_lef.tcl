# Hand-off abstract, as the layout tool writes it
source flow/stage.tcl
# the finished top, or another top build named by TOP_DIR
if {$level eq "rmp_top" && [info exists ::env(TOP_DIR)]} { set build_dir $::env(TOP_DIR) }
set out_dir build/handoff/$level
file mkdir $out_dir/work
read_db $build_dir/final.odb
write_abstract_lef $out_dir/work/$level.abstract.lef
puts "handoff lef: wrote $out_dir/work/$level.abstract.lef"
