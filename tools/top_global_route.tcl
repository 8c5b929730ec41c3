# Layout tool setting for d2d_top, before global routing
# The layout tool buffers nets into and over hardened blocks against
# crosstalk, which sign-off does not ask for. On the top that put a buffer
# on most bus wires and in the plain channels, so it is turned off. The
# setting stays in the database for the later stages.
set_signoff_parts -noise_cures 0

# The repair at global routing keeps to the ends under the hold margin, as
# the tree stage's and the ECO's do (TREE_REPAIR_ARGS in top_flow.mk): the
# flow's repair helper gets the option appended to whatever it is called with.
rename ::repair_timing_helper ::repair_timing_helper_flow
proc ::repair_timing_helper { args } {
  ::repair_timing_helper_flow {*}$args {*}$::env(TREE_REPAIR_ARGS)
}

# The router's reserve on each layer is a layout script of the top's flow.
source $::env(TOP_FLOW_DIR)/global_route_layers.tcl
