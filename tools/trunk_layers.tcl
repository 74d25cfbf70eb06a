# Trunk nets keep to met3 and met4 by a layer range of their own, which
# the router's set_net_routing gives to single nets
set_net_routing -layers met3-met4 [lmap net $trunk_nets {$net getName}]
