# floorplan
set utilization 60
set aspect_ratio 1.0
set macro_halo 2.0

# routing
set max_routing_layer M7
