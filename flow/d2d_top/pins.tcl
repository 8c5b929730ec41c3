# Top-level pins of d2d_top

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# The partition pin that a port's net reaches, if any
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "d2d_link"} {
      return $iterm
    }
  }
  return ""
}

proc pin_layer {iterm} {
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  return [[$shape getTechLayer] getName]
}

proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Link ports sit on the south edge, each right under the partition pin it
# serves. Scan inputs sit on the north edge right over theirs. The scan
# outputs leave from the hub, whose flops close every chain.
set central {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match lnk* $name]} {
    set iterm [partition_pin $bterm]
    place_pin -pin_name $name -layer [pin_layer $iterm] \
      -location [list [pin_centre_x $iterm] 0.0] -force_to_die_boundary
  } elseif {[string match scan_in* $name]} {
    set iterm [partition_pin $bterm]
    place_pin -pin_name $name -layer [pin_layer $iterm] \
      -location [list [pin_centre_x $iterm] $die_top] -force_to_die_boundary
  } elseif {$name ne "clk"} {
    lappend central $name
  }
}

# Clock in the middle of the hub's north edge, the other fabric, AHB,
# reset and scan pins around it.
set hub_left [ord::dbu_to_microns [[[$block findInst u_link1] getBBox] xMax]]
set hub_right [ord::dbu_to_microns [[[$block findInst u_link2] getBBox] xMin]]
set hub_middle [expr {($hub_left + $hub_right) / 2}]
place_pin -pin_name clk -layer M7 -location [list $hub_middle $die_top] -force_to_die_boundary
set central_left [expr {$hub_middle - 24.0}]
set central_right [expr {$hub_middle + 24.0}]
set_io_pin_constraint -pin_names $central -region top:$central_left-$central_right
place_pins -hor_layers M4 -ver_layers {M5 M7}
