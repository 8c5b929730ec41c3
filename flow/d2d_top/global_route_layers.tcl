# Global routing capacity of d2d_top
# sourced by the global-route hook of the top's flow, before global routing

# Placement keeps the platform's reserve of 0.25 on every layer, so it still
# spreads the cells as before. The router gets the partition's reserves
# (flow/d2d_link/pre_global_route.tcl), for the same reason: with 0.25 on
# every layer the top's global routing ended 7 to 15 tracks over on as many
# edges, one track each, and every edge over the adjusted capacity still had
# free tracks, so more rounds could not move them (runs/d2d_top_route.rst,
# "After release 2.2: trials B52 to B76"). M7, which the partition does not
# route, gets the reserve of the other vertical layers above M2.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.12
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.12
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.12
