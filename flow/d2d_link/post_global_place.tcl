# Spare groups, clear of the band at the replay SRAM's foot and of the
# 2 um around it, where the SRAM's data wires turn
source [file join [file dirname [info script]] foot_band.tcl]
lassign $::foot_band band_x1 band_y1 band_x2 band_y2
set ::spare_keepouts [list [list [expr {$band_x1 - 2}] [expr {$band_y1 - 2}] \
  [expr {$band_x2 + 2}] [expr {$band_y2 + 2}]]]
set ::spare_min_groups 16
source $::env(COMMON_DIR)/spares.tcl
