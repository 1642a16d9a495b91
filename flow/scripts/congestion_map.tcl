# Global-route congestion of a placed DEF

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $lef_dir/$::env(BUFFER_MACRO).lef
read_def $::env(ROUTED_DEF)

# Route with the flow's layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(GRT_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_LAYER_ADJUSTMENT)
global_route -allow_congestion -verbose

# Write the share of tracks in use of each gcell. The heat map is only
# filled once a picture has been drawn.
save_image -width 480 [file rootname $::env(HEATMAP_CSV)].png
gui::dump_heatmap Routing $::env(HEATMAP_CSV)
puts "Congestion map: heat map in $::env(HEATMAP_CSV)"
