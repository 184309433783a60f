# Layout picture
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram7_256x32 fakeram7_64x28 fakeram_256x64} { read_lef $platform/lef/$sram.lef }
if {$::env(LEVEL) eq "rmp_top"} { read_lef build/rmp_chan/rmp_chan.lef }
read_def $::env(DEF)
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution $::env(RESOLUTION) $::env(PNG)
