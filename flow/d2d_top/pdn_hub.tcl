# After the power grid: two of every three M7 pairs out of the hub, with
# their vias to M6 and M8
#
# The M7 pairs every 1.8 um feed the partitions' M6 pins, and over the hub
# they took 80% of M7, the one vertical layer above the write buffer SRAMs'
# straps. Global routing of the hub's corridors then ended 113 tracks short.
# Over the hub a pair every 5.4 um remains, like its M5 and M6 straps; the
# partitions, the channels and the margins keep theirs
# (runs/d2d_top_route.rst, "the overflow trials").
set block [ord::get_db_block]
set links {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "d2d_link"} {
    lappend links [$inst getBBox]
  }
}
if {[llength $links] != 4} {
  error "pdn_hub: expected four partitions, found [llength $links]"
}
# the hub lies between the second partition's east edge and the third's west edge
set hub_left [lindex [lsort -integer [lmap box $links { $box xMax }]] 1]
set hub_right [lindex [lsort -integer [lmap box $links { $box xMin }]] 2]
set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]

# VDD straps of M7 over the hub, west to east; every pair but each third
# one goes, VSS standing 0.9 um east of VDD
set vdd_x {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
    if {[$box xMin] > $hub_left + $margin && [$box xMax] < $hub_right - $margin} {
      lappend vdd_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vdd_x [lsort -integer -unique $vdd_x]
if {[llength $vdd_x] < 3} {
  error "pdn_hub: found [llength $vdd_x] M7 VDD straps over the hub"
}
set pitch [expr {round(1.8 * [$block getDbUnitsPerMicron])}]
set half [expr {round(0.9 * [$block getDbUnitsPerMicron])}]
set window [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set ranges {}
set index 0
foreach x $vdd_x {
  if {$index % 3 != 1} {
    lappend ranges [list [expr {$x - $window}] [expr {$x + $window}]]
    lappend ranges [list [expr {$x + $half - $window}] [expr {$x + $half + $window}]]
  }
  incr index
}
proc in_ranges {x ranges} {
  foreach range $ranges {
    if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
      return 1
    }
  }
  return 0
}

set straps 0
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        lassign [$box getViaXY] x y
        if {$layers in {M6-M7 M7-M8} && [in_ranges $x $ranges]} {
          odb::dbSBox_destroy $box
          incr vias
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne "M7"} continue
      if {[in_ranges [expr {([$box xMin] + [$box xMax]) / 2}] $ranges]} {
        odb::dbSBox_destroy $box
        incr straps
      }
    }
  }
}
utl::report "pdn_hub: [expr {[llength $ranges] / 2}] of [llength $vdd_x] M7 pairs taken out of the hub\
  ($straps straps, $vias vias)"
