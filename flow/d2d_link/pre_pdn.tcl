# Before the power grid: an M5 blockage under the extra pair's lower part, so
# that the pair starts above the replay SRAM's foot (foot_band.tcl). It is
# taken out again once the grid is built (post_pdn.tcl).
source [file join [file dirname [info script]] foot_band.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::extra_pair_x x1 x2
set ::extra_pair_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [expr {round($x1 * $dbu)}] [[$block getCoreArea] yMin] [expr {round($x2 * $dbu)}] \
  [expr {round($::extra_pair_from * $dbu)}]]
