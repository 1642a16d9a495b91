# Picture of the placed design

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

# Show cells, macros, pins and blockages, without the grid's straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $::env(PICTURE)
puts "Flow: wrote $::env(PICTURE)"
