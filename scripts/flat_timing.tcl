# Flat timing of d2d_top and its four link partitions, one mode and corner
# usage: sta -exit scripts/flat_timing.tcl, from the project's root, with
# FLAT_LIBS, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_LINK_NETLIST,
# FLAT_LINK_SPEF, FLAT_MODE, FLAT_GROUPS and FLAT_PATHS set

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LINK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design d2d_top

# parasitics, each partition copy by its own path
read_spef $::env(FLAT_TOP_SPEF)
set links [lsort [lmap cell [get_cells -filter "ref_name == d2d_link" *] {get_full_name $cell}]]
if {[llength $links] != 4} {
  error "flat_timing: expected four d2d_link instances, found [llength $links]"
}
foreach link $links {
  read_spef -path $link $::env(FLAT_LINK_SPEF)
}

# The top's constraints after the tree. They derate the hub's SRAMs, and
# the replay SRAM inside the partitions needs the same 10%, because its view
# is typical only too.
set MODE $::env(FLAT_MODE)
set clock_tree_built 1
source constraints/d2d_top.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
puts "CLOCK $period"

# Each copy's mean clock arrival at its flops, from which its port budgets
# count, as its own constraints count them from its mean
foreach link $links {
  set sum 0.0
  set count 0
  foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" $link/*] {
    set arrival [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
    # flops of the outer copies' idle feedthrough are never clocked
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "flat_timing: no clocked flop in $link"
  }
  puts [format "MEAN %s %.2f %d" $link [expr {$sum / $count}] $count]
}
puts "WORST setup [format %.2f [worst_slack -max]] hold [format %.2f [worst_slack -min]]"

# worst paths anywhere, inside the partitions too
puts "WORST_ANY max"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
puts "WORST_ANY min"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Arrival where a path crosses the edge of partition inst: at the first
# point inside it for an input, at the first point outside for an output.
proc boundary_arrival {end inst direction} {
  set inside 0
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set is_inside [string match "$inst/*" $name]
    if {$direction eq "input" && $is_inside} {
      return [get_property $point arrival]
    }
    if {$direction eq "output" && $inside && !$is_inside} {
      return [get_property $point arrival]
    }
    set inside $is_inside
  }
  return ""
}

proc report_end {tag end inst direction} {
  set arrival [boundary_arrival $end $inst $direction]
  if {$arrival eq ""} {
    return
  }
  set launch [expr {[$end source_clk_latency] * 1e12}]
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set points [get_property $end points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set finish [get_full_name [get_property [lindex $points end] pin]]
  puts [format "PATH %s %s %.2f %.2f %.2f %.2f %s %s" $tag $direction \
    [get_property $end slack] $arrival $launch $capture $start $finish]
}

# Worst path to every endpoint through each bundle of each copy
foreach link $links {
  foreach group $::env(FLAT_GROUPS) {
    foreach direction {input output} {
      set pins [get_pins -quiet -filter "direction == $direction" $link/$group]
      if {![llength $pins]} {
        continue
      }
      foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay \
          -group_path_count [llength $pins] -endpoint_path_count 1]
        foreach end $ends {
          report_end "$link $group $delay" $end $link $direction
        }
      }
    }
  }
}

# worst paths across any partition edge
set edge_pins [get_pins [lmap link $links {string cat $link/*}]]
foreach delay {max min} {
  puts "WORST_CROSSING $delay"
  report_checks -through $edge_pins -path_delay $delay -group_path_count $::env(FLAT_PATHS) \
    -endpoint_path_count 1 -format end
}
report_checks -through $edge_pins -path_delay max -fields {fanout cap slew}
