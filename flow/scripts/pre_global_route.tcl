# Global route set-up

# Read the constraints again with the tree built, as the saved copy holds plain port delays
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Aim the repair at global route at this stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)

# Keep a share of each layer's tracks back for the detailed router. M6 and M7
# carry few pins, so less is kept back there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 $::env(GRT_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) $::env(GRT_UPPER_LAYER_ADJUSTMENT)

# Route the clock nets above the register leaves on the layers where the
# detailed router lays them. Left on the kit's M4 and up, the root trunks went
# to M4 and M5 here but to M6 and M7 in detailed routing, and the estimate put
# the register clocks 14 ps later than extraction.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)

# Set the estimate that repair and the correlation check share
source [file join [file dirname [info script]] grt_parasitics.tcl]
