# Tsavorite-RGE global routing capacity

# Derate the lower layers more than the stock 0.2. The placer must not see
# these, so they are set here and not in the floorplan.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
