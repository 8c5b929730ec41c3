# Spare groups, clear of the band at the replay SRAM's foot, where the
# SRAM's data wires cross the rows, of the 2 um beside it and of the 6 um
# above and below it, and of the east edge's 3 um, where 680 pins bring the
# hub's wires in. With 2 um above and below, global routing kept one track
# over the reserve in the band's rows.
source [file join [file dirname [info script]] foot_band.tcl]
lassign $::foot_band band_x1 band_y1 band_x2 band_y2
set ::spare_keepouts [list [list [expr {$band_x1 - 2}] [expr {$band_y1 - 6}] \
  [expr {$band_x2 + 2}] [expr {$band_y2 + 6}]]]
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::spare_soft_keepouts [list [list [expr {[$die xMax] / double($dbu) - 3}] 0 \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
set ::spare_min_groups 20
source $::env(COMMON_DIR)/spares.tcl
