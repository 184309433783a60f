# Layout picture
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen; LEVEL, DEF, PNG and RESOLUTION (um per pixel) come from the
# environment.
set platform /opt/orfs/flow/platforms/asap7

# read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_256x32 fakeram7_64x28 fakeram_256x64} { read_lef $platform/lef/$sram.lef }
if {$::env(LEVEL) eq "rmp_top"} { read_lef build/rmp_chan/rmp_chan.lef }
read_def $::env(DEF)

# draw, coarser until the picture is small enough to commit
set resolution $::env(RESOLUTION)
save_image -resolution $resolution $::env(PNG)
while {[file size $::env(PNG)] > 300000} {
  set resolution [expr {$resolution * 1.1}]
  save_image -resolution $resolution $::env(PNG)
}
puts [format "picture: %s at %.3f um a pixel, %d bytes" $::env(PNG) $resolution [file size $::env(PNG)]]
