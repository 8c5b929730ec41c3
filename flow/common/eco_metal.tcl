# Metal-only ECO on the routed database of a level: connect spare cells and
# move pins between nets, route the touched nets again
# usage: the flow's run target in a FLOW_VARIANT of its own, with ECO_PATCH
# set to the patch, a Tcl file that calls the procs below

source $::env(SCRIPTS_DIR)/load.tcl
# the variant's folder sits next to the base's, whose final database and
# constraints it starts from
set base_results [file normalize $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)]
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb ../$::env(ECO_BASE_VARIANT)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
utl::report "eco: starts from [file join $base_results 6_final.odb]"
utl::report "eco: $::env(ECO_BASE_NOTE)"
utl::report "eco: patch $::env(ECO_PATCH)"

# Patch commands

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin_name} {
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error ECO 2 "no pin $pin_name on $inst_name"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 3 "no net $name"
  }
  return $net
}

# The net on a cell's pin, for a patch that follows a connection
proc pin_net {inst_name pin_name} {
  set net [[find_iterm $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    utl::error ECO 7 "pin $pin_name of $inst_name is not connected"
  }
  return [$net getName]
}

# The free spare of a role (buf, nand2_a, ...) nearest to a cell, by the
# distance of their centres. A spare is free while its inputs are on its
# group's tie nets and its output is open, so a patch connects one spare
# before it asks for the next.
proc nearest_spare {role inst_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[find_inst $inst_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp "^(spare_\\d+)_$role\$" [$inst getName] -> group]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"
                && ($net eq "NULL" || [$net getName] ni [list ${group}_hi ${group}_lo])} {
        set free 0
      }
    }
    if {$free} {
      set spare [$inst getBBox]
      set distance [expr {(abs(([$spare xMin] + [$spare xMax]) / 2.0 - $x) \
        + abs(([$spare yMin] + [$spare yMax]) / 2.0 - $y)) / $dbu}]
      lappend found [list $distance [$inst getName]]
    }
  }
  if {![llength $found]} {
    utl::error ECO 8 "no free spare $role"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $found]] 0] distance name
  utl::report [format "eco: %s, the nearest free spare %s, %.1f um from %s" $name $role $distance $inst_name]
  return $name
}

# A pin whose slack is reported before and after; the patch names it ahead
# of its first edit.
set ::watched {}
set ::edited 0
proc watch_pin {name} {
  if {$::edited} {
    utl::error ECO 5 "watch_pin $name comes after an edit; name watched pins first"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error ECO 6 "no pin $name to watch"
  }
  dict set ::watched [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# A new net for a spare's output
proc create_net {name} {
  set ::edited 1
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error ECO 4 "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Spares and their tie nets are dont_touch, which bars the database's own
# edits too: the mark is lifted for the edit and put back after it.
proc edit_untouched {objects script} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $script
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Moves one pin of a cell, a spare's input from its tie net for one, onto
# another net
proc connect_pin {inst_name pin_name net_name} {
  set ::edited 1
  set iterm [find_iterm $inst_name $pin_name]
  set net [find_net $net_name]
  set old [$iterm getNet]
  edit_untouched [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# Leaves a pin open, an output that no longer drives
proc disconnect_pin {inst_name pin_name} {
  set ::edited 1
  set iterm [find_iterm $inst_name $pin_name]
  edit_untouched [list [$iterm getInst] [$iterm getNet]] {
    $iterm disconnect
  }
}

# Every instance with its master, place and orientation, and every net with
# its pins
proc cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# A metal-only change keeps every cell. Anything else is refused before a
# file is written.
proc compare_cells {before step} {
  set after [cells]
  set changes {}
  dict for {name place} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $place} {
      lappend changes "$name [dict get $after $name], was $place"
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name added ($place)"
    }
  }
  if {[llength $changes]} {
    foreach change [lrange $changes 0 19] {
      utl::report "eco: $change"
    }
    utl::error ECO 10 "refused after $step: cells added, removed, moved, resized or turned: [llength $changes].\
      A metal-only ECO keeps every cell; nothing is written"
  }
}

proc report_worst {when} {
  utl::report [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# timing of the base, on its final parasitics
read_spef [file join $base_results 6_final.spef]
report_worst before
set cells_before [cells]
set pins_before [net_pins]

# patch, with the router's layer reserves of the level's global routing
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental
source $::env(ECO_PATCH)
compare_cells $cells_before "the patch"

# The touched nets are those whose pins changed, new nets and tie nets
# included. A net with loads needs exactly one driver.
set pins_after [net_pins]
set touched {}
set moved {}
dict for {name names} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $names} {
    continue
  }
  set old {}
  if {[dict exists $pins_before $name]} {
    set old [dict get $pins_before $name]
  }
  foreach pin $names {
    if {$pin ni $old} {
      lappend moved $pin
    }
  }
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    utl::error ECO 11 "refused: net $name has $drivers drivers and $loads loads after the patch; nothing is written"
  }
  dict set touched $name $net
}
if {[dict size $touched] == 0} {
  utl::error ECO 12 "refused: the patch changed no connection; nothing is written"
}
utl::report "eco: [dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"

# new route of the touched nets only
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)
compare_cells $cells_before "the router"
if {![design_is_routed]} {
  utl::error ECO 13 "refused: nets are left unrouted; nothing is written"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ASAP7 has no metal fill, and no cell moved, so the filler cells stand as
# they were and the routed database is the filled one. The constraints are
# the base's, the floorplan's too, which the abstract reads.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc {5_route.sdc 6_1_fill.sdc 2_floorplan.sdc} {
  file copy -force [file join $base_results $sdc] [file join $::env(RESULTS_DIR) $sdc]
}

# timing after, on a fresh extraction; it drops the router's patches from
# the database in memory, so it comes after the write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_eco.spef
write_spef $spef
read_spef $spef
report_worst after
dict for {name slack} $::watched {
  lassign $slack setup hold
  set pin [get_pins $name]
  utl::report [format "eco: %s, setup %.1f ps, was %.1f ps, hold %.1f ps, was %.1f ps" $name \
    [get_property $pin slack_max] $setup [get_property $pin slack_min] $hold]
}
foreach name $moved {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && ![dict exists $::watched [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
    utl::report [format "eco: %s, setup %.1f ps, hold %.1f ps" $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
