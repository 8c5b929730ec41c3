# Spare cell groups for metal-only ECOs, placed after global placement
#
# The level's hook sets ::spare_keepouts (x1 y1 x2 y2 in um, one list each)
# and ::spare_min_groups, then sources this file. Every group is the same
# twelve cells in one row. The groups are spread so that each standard cell
# of the global placement lies within ::spare_radius um (Manhattan) of a
# group's centre, which leaves 5 um of the 20 um that the specification
# allows for legalization and for the cells that repair and the tree add.
# The logic cells and their tie nets are kept from every repair. The flop is
# left free, since the tree builder stops on a flop that is kept, and hangs
# on the ungated clock net.

set spare_group {
  nand2_a NAND2x1_ASAP7_75t_R
  nand2_b NAND2x1_ASAP7_75t_R
  nor2_a NOR2x1_ASAP7_75t_R
  nor2_b NOR2x1_ASAP7_75t_R
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx4f_ASAP7_75t_R
  dff DFFHQNx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
}
set spare_high_pins {nand2_a {A B} nand2_b {A B} aoi22 {A1 A2 B1 B2}}
set spare_low_pins {nor2_a {A B} nor2_b {A B} inv_a A inv_b A xor2 {A B} buf A dff D}
if {![info exists ::spare_radius]} {
  set ::spare_radius 15.0
}
if {![info exists ::spare_pin_margin]} {
  set ::spare_pin_margin 2.0
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the group's width, all twelve cells abutted
set group_width 0
foreach {role master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set group_width [expr {$group_width + [$master getWidth]}]
}

# placement for the site chooser: rows, standard cell centres, keep-outs
set rows {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [format {[%.3f, %.3f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set keepouts {}
foreach box $::spare_keepouts {
  lappend keepouts "\[[join $box {, }]\]"
}
set soft_keepouts {}
foreach box $::spare_soft_keepouts {
  lappend soft_keepouts "\[[join $box {, }]\]"
}

# Routes converge on the SRAMs' signal pins, so the groups keep
# ::spare_pin_margin um from them.
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend pins [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set work_dir $::env(RESULTS_DIR)
set placement_file [file join $work_dir spare_placement.json]
set sites_file [file join $work_dir spare_sites.txt]
set handle [open $placement_file w]
puts $handle "{\"group_width\": [expr {$group_width / double($dbu)}], \"radius\": $::spare_radius,"
puts $handle " \"min_groups\": $::spare_min_groups, \"keepouts\": \[[join $keepouts {, }]\],"
puts $handle " \"pin_margin\": $::spare_pin_margin, \"pins\": \[[join $pins {, }]\],"
puts $handle " \"soft_keepouts\": \[[join $soft_keepouts {, }]\],"
puts $handle " \"rows\": \[[join $rows {, }]\],"
puts $handle " \"cells\": \[[join $cells {, }]\]}"
close $handle
puts [exec python3 [file join [file dirname [info script]] spare_sites.py] $placement_file --out $sites_file]

# the groups, each placed from its left end; detailed placement legalizes them
set clock_net [[$block findBTerm clk] getNet]
set handle [open $sites_file]
set sites [split [string trim [read $handle]] "\n"]
close $handle
set group 0
foreach site $sites {
  lassign $site x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set orient [dict get $row_orient $y]
  set prefix [format spare_%02d $group]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set low [odb::dbNet_create $block ${prefix}_lo]
  foreach {role master_name} $spare_group {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    switch $role {
      tiehi { [$inst findITerm H] connect $high }
      tielo { [$inst findITerm L] connect $low }
      dff { [$inst findITerm CLK] connect $clock_net }
    }
    if {[dict exists $spare_high_pins $role]} {
      foreach pin [dict get $spare_high_pins $role] {
        [$inst findITerm $pin] connect $high
      }
    }
    if {[dict exists $spare_low_pins $role]} {
      foreach pin [dict get $spare_low_pins $role] {
        [$inst findITerm $pin] connect $low
      }
    }
    if {$role ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr group
}
global_connect
utl::report "spare groups placed: $group"
