# After the power grid: the extra pair's blockage goes, and the M5 straps
# and their vias are cut out of the band at the replay SRAM's foot
# (foot_band.tcl). The rails on the band's two edges keep their vias: the
# cut stays 0.06 um inside the first and the last row that the band removed.
source [file join [file dirname [info script]] foot_band.tcl]
odb::dbObstruction_destroy $::extra_pair_blockage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [foot_band_dbu] band_x1 lo band_x2 hi
set row_y0 Inf
set row_h 0
foreach row [$block getRows] {
  set row_y0 [expr {min($row_y0, [[$row getBBox] yMin])}]
  set row_h [[$row getBBox] dy]
}
set rows_lo [expr {$row_y0 + (($lo - $row_y0 + $row_h - 1) / $row_h) * $row_h}]
set rows_hi [expr {$row_y0 + (($hi - $row_y0) / $row_h) * $row_h}]
set band_y1 [expr {$rows_lo + round(0.06 * $dbu)}]
set band_y2 [expr {$rows_hi - round(0.06 * $dbu)}]

set cut 0
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        if {$x > $band_x1 && $x < $band_x2 && $y > $band_y1 && $y < $band_y2} {
          odb::dbSBox_destroy $box
          incr vias
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M5"} continue
      if {[$box xMin] < $band_x1 || [$box xMax] > $band_x2 || [$box yMax] <= $band_y1 || [$box yMin] >= $band_y2} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] x1 y1 x2 y2 shape
      odb::dbSBox_destroy $box
      if {$y1 < $band_y1} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $band_y1 $shape
      }
      if {$y2 > $band_y2} {
        odb::dbSBox_create $swire $layer $x1 $band_y2 $x2 $y2 $shape
      }
      incr cut
    }
  }
}
if {$cut == 0} {
  error "post_pdn: no M5 strap crosses the band at the replay SRAM's foot"
}
utl::report "post_pdn: $cut M5 straps and $vias vias cut out of the band at the replay SRAM's foot"
