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
# The map SRAM needs 50 ps of hold at its pins, which come from registers
# close by. Its clock buffer is moved rather than its pins padded, which
# shifts the window without touching the data paths: every size, fed where
# it is and one level up the tree, is tried, and the one with the best of
# setup and hold at its pins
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

# Link transmit outputs
# Each partition's transmit pin drives its port through one BUFx4f of the
# top's. The tree stage marked these wires and buffers dont_touch, and they
# stay so here: hold at FF meets there by 20 ps or more without padding, and
# the repair would otherwise pad them against its margin, which costs the
# partitions' transmit budget at SS.
set transmit_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {lnk*_tx_*} [$bterm getName]] && [[$bterm getNet] isDoNotTouch]} {
    incr transmit_ports
  }
}
utl::report "eco: $transmit_ports link transmit outputs left dont_touch"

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

if {!$trimmed && $setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0} {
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
# The layout tool's repair can also pad ends that already meet the hold
# margin, against coupling that sign-off does not count. In release 1.2 that
# put two delay cells on rx_nak_seq[6] of three partitions, whose slack was
# already 11.9 ps or more. ECO_REPAIR_ARGS keeps the repair to the ends under
# its margin, which is 8 ps because sign-off's extraction reads hold up to
# 3.3 ps lower than this session. Hold repair spends setup slack down to the
# setup margin, and the new route of the nets that it touched then moves
# setup by another picosecond or so: with a setup margin of 0 a hold cell on
# an AHB-Lite read data register left -1.0 ps here and -0.5 ps at sign-off
# (runs/d2d_top_route.rst, "Release 2.3"). The margin is the flow's 5 ps, as
# in the stages before.
repair_timing -setup_margin 5 -hold_margin 8 -verbose {*}$::env(ECO_REPAIR_ARGS)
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
