# Setup and hold at the map SRAM's pins, and the delay cells in front of them
# usage: sta -exit scripts/map_paths.tcl, from the project's root, with
# MAP_LIBS, MAP_NETLIST, MAP_SPEF and MAP_CORNER set

foreach lib $::env(MAP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MAP_NETLIST)
link_design d2d_top
read_spef $::env(MAP_SPEF)

set MODE func
set clock_tree_built 1
source constraints/d2d_top.sdc
set_propagated_clock [all_clocks]

set ram [get_cells -filter "ref_name == fakeram7_256x34" *]
if {[llength $ram] != 1} {
  error "map_paths: expected one map SRAM, found [llength $ram]"
}

# Back from each input pin through buffers and delay cells alone
proc delay_cells {pin} {
  set count 0
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $count
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $count
    }
    if {[string match HB* $master] || [string match hold* [get_full_name $cell]]} {
      incr count
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
  }
}

set pins [get_pins -filter "direction == input" [get_full_name $ram]/*]
set setup Inf
set hold Inf
set cells 0
set padded 0
set data_pins 0
foreach pin $pins {
  if {[get_property $pin name] eq "clk"} {
    continue
  }
  incr data_pins
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
  set here [delay_cells $pin]
  incr cells $here
  if {$here > 0} {
    incr padded
  }
}
puts [format "MAP %s setup %.1f ps, hold %.1f ps, %d delay cells on %d of %d pins" \
  $::env(MAP_CORNER) $setup $hold $cells $padded $data_pins]
report_checks -to $pins -path_delay max -format end -group_path_count 3
report_checks -to $pins -path_delay min -format end -group_path_count 3
