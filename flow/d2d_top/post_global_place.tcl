# After global placement: scan stitching, port buffers to their pins, the
# channel wires kept plain, and the spare groups
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
source $::env(TOP_FLOW_DIR)/channel_nets.tcl
global_connect

# No spares in the plain channels, nor within 3 um of the hub's edges, where
# the inner partitions' 680 pins each bring the hub's wires in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set ::spare_keepouts {}
foreach {west east} {u_link0 u_link1 u_link2 u_link3} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  lappend ::spare_keepouts [list [expr {[$west_box xMax] / double($dbu)}] [expr {[$west_box yMin] / double($dbu)}] \
    [expr {[$east_box xMin] / double($dbu)}] [expr {[$east_box yMax] / double($dbu)}]]
}
set ::spare_soft_keepouts {}
foreach {inner edge} {u_link1 xMax u_link2 xMin} {
  set x [expr {[[[$block findInst $inner] getBBox] $edge] / double($dbu)}]
  lappend ::spare_soft_keepouts [list [expr {$x - 3}] 0 [expr {$x + 3}] $die_height]
}
set ::spare_min_groups 22
source $::env(COMMON_DIR)/spares.tcl
