# Port arcs of a block timed on its final netlist, as its Liberty view counts them
# usage: sta -exit flow/common/port_timing.tcl, with PORT_LIBS, PORT_NETLIST,
# PORT_TOP, PORT_SPEF, PORT_SDC, PORT_INPUTS and PORT_OUTPUTS set

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_spef $::env(PORT_SPEF)

# functional mode after the tree, without input drivers, as the view was written
set MODE func
set clock_tree_built 1
source $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# ps from the first point of a path to its last
proc path_delay {end} {
  set points [get_property $end points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

proc starts_at_port {end} {
  set first [get_property [lindex [get_property $end points] 0] pin]
  get_property $first is_port
}

# Setup and hold of an input against the clock port: the path into each
# register or macro pin less that pin's clock latency, plus its check, the
# worst over the pins it reaches.
foreach port $::env(PORT_INPUTS) {
  foreach edge {rise fall} {
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                     -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_check]} {
          continue
        }
        set latency [expr {[$end target_clk_delay] * 1e12}]
        set margin [expr {[$end margin] * 1e12}]
        if {$delay eq "max"} {
          set value [expr {[path_delay $end] - $latency + $margin}]
        } else {
          set value [expr {$latency - [path_delay $end] + $margin}]
        }
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts "ARC $port ${kind}_$edge [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
    }
  }
}

# Clock to output: the arrival at the port of the latest and earliest path
# from a register, the clock edge at the clock port being at 0. The view
# leaves the derates of these arcs to the level above, which applies its own
# to them, so they are timed here without any.
unset_timing_derate
foreach port $::env(PORT_OUTPUTS) {
  foreach edge {rise fall} {
    foreach delay {max min} {
      set found ""
      foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
                     -group_path_count 1 -endpoint_path_count 20] {
        if {![starts_at_port $end]} {
          set found [get_property [lindex [get_property $end points] end] arrival]
          break
        }
      }
      set kind [expr {$delay eq "max" ? "late" : "early"}]
      puts "ARC $port ${kind}_$edge [expr {$found eq "" ? "none" : [format %.2f $found]}]"
    }
  }
}
puts "PORT_TIMING DONE"
