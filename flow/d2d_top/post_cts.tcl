# SRAM clock pins onto the register tree, then timing repair

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Leaves of the free-running tree: nets reached from the clock port through
# buffers alone that clock scan flops
set leaves {}
set front [list $clock_net]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    } elseif {[string match SDFH* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $net ne $clock_net} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  error "post_cts: no leaf of the register tree under [$clock_net getName]"
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Each SRAM gets a buffer of its own beside the nearest leaf buffer, fed from
# that buffer's input, so that it is clocked with the registers around it.
# A write buffer SRAM's two clock pins load too much for a shared leaf.
# The map SRAM is fed one level higher still. Its pins come from registers
# close by, which leave it setup to spare and too little of its 50 ps hold,
# and the earlier edge shares the two out.
set feed_levels {fakeram7_256x34 2 fakeregfile_64x64 1}
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set pins_of {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend pins_of $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $pins_of {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance Inf
  foreach net $leaves {
    lassign [[leaf_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set feed [driver_input [leaf_driver $nearest]]
  for {set level 1} {$level < [dict get $feed_levels [[$inst getMaster] getName]]} {incr level} {
    set driver [leaf_driver $feed]
    if {$driver eq "" || [driver_input $driver] eq $clock_net} {
      break
    }
    set feed [driver_input $driver]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  utl::report "post_cts: $inst_name ([join $pin_names {, }]) on clkbuf_sram_$index from [$feed getName]"
  incr index
}
global_connect
detailed_placement

# Port budgets now count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clocks
# The tree builder aligns a partition's latest register (its view's
# max_clock_tree_path) with the hub's registers, which leaves the
# partition's registers on average about 30 ps early at SS. Each partition's
# clock pin gets delay buffers, the last one sized, until the arrival there
# plus the partition's own mean arrival (from its SS view) is nearest the
# hub's mean, so that port budgets on both sides count from one edge.
set link_arrival [string trim [read [open $::env(LINK_CLOCK)]]]
set hub_arrival [mean_clock_arrival clk slow]
set delay_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

proc link_error {name link_arrival hub_arrival} {
  return [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $link_arrival - $hub_arrival}]
}

foreach link [$block getInsts] {
  if {[[$link getMaster] getName] ne "d2d_link"} {
    continue
  }
  set name [$link getName]
  set count 0
  while {[link_error $name $link_arrival $hub_arrival] < -8.0} {
    if {$count == 8} {
      error "post_cts: $name/clk still early after $count buffers"
    }
    set before [link_error $name $link_arrival $hub_arrival]
    set iterm [$link findITerm clk]
    set feed [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "clkbuf_${name}_delay_$count"]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_${name}_delay_$count"]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr count

    # The size that lands nearest the hub's mean; none if that is nearer.
    set best ""
    set best_error [expr {abs($before)}]
    foreach master $delay_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [link_error $name $link_arrival $hub_arrival]
      if {abs($error) < $best_error || $error < -8.0} {
        set best $master
        set best_error [expr {abs($error)}]
      }
      if {$error < -8.0} {
        break
      }
    }
    if {$best eq ""} {
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
  }
  utl::report [format "post_cts: %s clock at %.1f ps, registers %+.1f ps from the hub's mean of %.1f" \
    $name [get_property [get_pins $name/clk] arrival_max_rise] [link_error $name $link_arrival $hub_arrival] $hub_arrival]
}
global_connect
detailed_placement
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Link transmit outputs
# Each partition's transmit pin drives its port through one BUFx4f, and hold
# at FF meets there without padding. Against placement's estimates the
# repairs of this stage, of global routing and of the ECO would pad them
# anyway, which crowds the south strip and, at SS, eats the partitions'
# transmit budget. So the wires from the partitions' transmit pins to the
# ports, and their buffers, stay dont_touch to the end.
set ::transmit_nets {}
foreach bterm [$block getBTerms] {
  if {![string match {lnk*_tx_*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lappend ::transmit_nets [$net getName]
    set_dont_touch [get_nets [$net getName]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set_dont_touch [get_cells [$driver getName]]
    set net [[$driver findITerm A] getNet]
  }
}
utl::report "post_cts: [llength $::transmit_nets] transmit nets left dont_touch"

# timing repair, with the layout tool's own options for it (TREE_REPAIR_ARGS)
repair_timing_helper {*}$::env(TREE_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
