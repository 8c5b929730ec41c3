# Global routing capacity

# Placement keeps the platform's reserve of 0.25 on every layer, so it still
# spreads the cells. The router gets less reserve above M2, because every edge
# that overflowed at 0.25 still had free tracks. M4 gets the least, since
# the remaining overflow sat in the gcells cut by the SRAMs' pin edges, where
# the M4 pins are reached. With the spare groups, one or two M3 and M5 edges
# at the SRAMs' pin edges and the east pins stayed a track over 0.12 with
# free tracks, and 0.10 still left two, so the vertical layers get 0.08.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.08
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.08
set_global_routing_layer_adjustment M6 0.10
