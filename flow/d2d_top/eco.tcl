# ECO on the routed top: timing and electrical limits with extracted
# parasitics, repair of what misses, and a new route of the nets that it
# touched
# usage: the flow's run target, with ECO_IN and ECO_OUT set

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# extracted timing
# extract_parasitics drops the router's patches, so a database written after
# it would lose them. When nothing misses, the routed database is copied.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# Map SRAM clock
# The map SRAM's inputs come from the AHB-Lite inputs, late for setup and
# short for its 50 ps of hold, and hold buffers there cost the same setup.
# Its clock buffer is moved instead, which shifts the window without
# touching the data paths: every size, fed where it is and one level up the
# tree, is tried, and the one with the best of setup and hold at its pins
# stays.
proc map_window {pins} {
  set setup Inf
  set hold Inf
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc input_net {inst} {
  return [[$inst findITerm A] getNet]
}

set map [get_cells -filter "ref_name == fakeram7_256x34" *]
set map_pins [get_pins -of_objects $map -filter "direction == input"]
set map_clock [get_pins -of_objects $map -filter "name == clk"]
set clock_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $map_clock] -filter "direction == output"]]
set trim_buffer [$block findInst [get_full_name $clock_driver]]
set feeds [list [input_net $trim_buffer]]
foreach iterm [[lindex $feeds 0] getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
    lappend feeds [input_net [$iterm getInst]]
  }
}
set start_feed [lindex $feeds 0]
set start_master [[$trim_buffer getMaster] getName]
lassign [map_window $map_pins] setup hold
set best [list [expr {min($setup, $hold)}] $start_feed $start_master]
utl::report "eco: map SRAM clock on $start_master, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps at its pins"
foreach feed $feeds {
  [$trim_buffer findITerm A] disconnect
  [$trim_buffer findITerm A] connect $feed
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    $trim_buffer swapMaster $master
    lassign [map_window $map_pins] setup hold
    if {min($setup, $hold) > [lindex $best 0]} {
      set best [list [expr {min($setup, $hold)}] $feed [$master getName]]
    }
  }
}
lassign $best score trim_feed trim_master
[$trim_buffer findITerm A] disconnect
[$trim_buffer findITerm A] connect $trim_feed
$trim_buffer swapMaster [[ord::get_db] findMaster $trim_master]
set trimmed [expr {$trim_feed ne $start_feed || $trim_master ne $start_master}]
lassign [map_window $map_pins] setup hold
utl::report "eco: map SRAM clock on $trim_master from [$trim_feed getName], setup [format %.1f $setup] ps,\
  hold [format %.1f $hold] ps at its pins"

# Hold delay on the link transmit outputs
# The tree and global-route stages pad the transmit outputs for hold at FF
# against the clock arrivals of placement, with hold cells and by sizing the
# port buffers down to delay cells. With the routed parasitics and the
# balanced partition clocks most of that delay is not needed, and at SS it
# counts against the partitions' transmit budget. The padding comes out, and
# the repair below puts back only what hold needs now.
set released 0
set released_nets {}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match {lnk*_tx_*} [$bterm getName]]} {
    continue
  }

  # The tree stage left these wires and buffers alone for the ECO.
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    unset_dont_touch [get_nets [$net getName]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    unset_dont_touch [get_cells [$driver getName]]
    set net [[$driver findITerm A] getNet]
  }

  # Back from the port to the partition's pin, through buffers alone: a
  # hold cell goes, and its input net with it.
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set feed [[$cell findITerm A] getNet]
    if {![string match hold* [$cell getName]]} {
      # A buffer that was sized down to a delay cell gets its size back and
      # keeps it: the repair would otherwise spend the transmit path's setup
      # slack, which belongs to the partition's budget.
      if {[string match HB* [[$cell getMaster] getName]]} {
        $cell swapMaster $port_buffer
        lappend released_nets $feed
        incr released
      }
      set_dont_touch [get_cells [$cell getName]]
      lappend released_nets $net
      set net $feed
      continue
    }
    if {[$feed getITermCount] != 2 || [$feed getBTermCount] != 0} {
      break
    }
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    $source disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $feed
    $source connect $net
    incr released
  }
  lappend released_nets $net
}
utl::report "eco: $released hold cells taken off or sized back on the link transmit outputs"

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::report "eco: before, worst setup [format %.1f $setup_before] ps, worst hold [format %.1f $hold_before] ps,\
  $slew_before slew and $cap_before capacitance misses"
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

if {!$trimmed && !$released && $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0} {
  utl::report "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_IN) $::env(RESULTS_DIR)/$::env(ECO_OUT)
  exit
}

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin 2 -verbose
detailed_placement
global_route -end_incremental

# Nets of new, moved or resized cells lose their wires, so that the router
# draws them again from the new guides.
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net $released_nets {
  dict set touched [$net getName] $net
}
if {$trimmed} {
  dict set touched [$start_feed getName] $start_feed
  dict set touched [$trim_feed getName] $trim_feed
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "eco: [dict size $touched] nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)

# timing after, on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
utl::report "eco: after, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps,\
  [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
