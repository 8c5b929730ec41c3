# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set queues {}
set replay {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_64x64"} {
    lappend queues [$inst getName]
  } elseif {$master eq "fakeram7_64x256"} {
    lappend replay [$inst getName]
  }
}
if {[llength $queues] != 6 || [llength $replay] != 1} {
  error "macro_place: expected six queue SRAMs and one replay SRAM, found [llength $queues] and [llength $replay]"
}

# Queue SRAMs in two columns of three on the hub side, flush with the core's
# top, pins (the LEF's left edge) facing west to the packer. The east strip
# holds the bus input registers and the channel the east column's pin logic.
# Both are narrow because every um taken from them widens the gap beside the
# replay SRAM, where the router is short of tracks. An east strip of 2.5 um
# left global routing the fewest tracks short in the trials; at 1.0 to
# 1.5 um the strip itself overflowed (runs/d2d_link_route.rst).
set strip 2.5
set channel 5.0
set queue_width 8.36
set queue_height 28.0

# Corners on a 0.432 um grid in x and the 0.048 um M4 pitch in y keep the SRAM
# pins on their tracks. The columns stand 28.08 um apart, a whole number of
# M4 tracks and rows.
proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
set east_column [snap [expr {$core_right - $strip - $queue_width}] 0.432]
set west_column [snap [expr {$east_column - $channel - $queue_width}] 0.432]
set stack_pitch 28.08
set foot [snap [expr {$core_top - 2 * $stack_pitch - $queue_height}] 0.048]

set index 0
foreach name [lsort -dictionary $queues] {
  set x [expr {$index < 3 ? $west_column : $east_column}]
  set y [expr {$foot + ($index % 3) * $stack_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  incr index
}

# The replay SRAM takes the north-west corner, mirrored so that its pins face
# east. Below it, the packer then lies right above the transmit register and
# the CRC in the strip under the columns.
set replay_height 46.8
set replay_foot [snap [expr {$core_top - $replay_height}] 0.048]
place_macro -macro_name [lindex $replay 0] -location [list $core_left $replay_foot] -orientation MY -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
