source $::env(FLOW_DIR)/padding.tcl

# ROUTING RESOURCES
# Set here rather than in the floorplan, because the placer reads them too
# and then packs the cells too tightly.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met1-met4
source $::env(FLOW_DIR)/clock_trunks.tcl
