# Parasitics at global route

# Estimate wires with the layer values of the flow. The repair at global route
# and the path correlation check both source this file, so they time the same
# estimate.
source $::env(LAYER_PARASITICS_FILE)
