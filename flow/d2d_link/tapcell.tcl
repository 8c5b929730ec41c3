# Well taps every 25 um in each row, row ends included, rows cut 0.54 um
# around the SRAMs

# No rows in the band at the replay SRAM's foot: each row inside it loses the
# part between the band's ends, and keeps the rest where 20 sites or more
# remain.
source [file join [file dirname [info script]] foot_band.tcl]
set block [ord::get_db_block]
lassign [foot_band_dbu] band_x1 band_y1 band_x2 band_y2
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_64x256" && [$box xMax] >= $band_x1} {
    error "tapcell: the replay SRAM reaches into the band at its foot"
  }
  if {$master eq "fakeregfile_64x64" && [$box xMin] <= $band_x2} {
    error "tapcell: a queue SRAM reaches into the band at the replay SRAM's foot"
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_y1 || [$box yMax] > $band_y2 || [$box xMax] <= $band_x1 || [$box xMin] >= $band_x2} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  set name [$row getName]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set left [expr {($band_x1 - $x0) / $step}]
  if {$left >= 20} {
    odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL $left $step
  }
  set start [expr {$x0 + (($band_x2 - $x0 + $step - 1) / $step) * $step}]
  set right [expr {($x1 - $start) / $step}]
  if {$right >= 20} {
    odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right $step
  }
}
if {$cut == 0} {
  error "tapcell: no row found in the band at the replay SRAM's foot"
}
utl::report "tapcell: $cut rows cut at the replay SRAM's foot"

set tap_master "TAPCELL_ASAP7_75t_R"
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
