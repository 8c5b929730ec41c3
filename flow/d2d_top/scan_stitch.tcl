# Scan chains of the top: the hub's flops close every chain, between the
# last partition's scan output (u_link0 for chains 0 to 3, u_link3 for 4 to
# 7) and the port, in placement order. No partition input is rewired, so the
# hardened blocks keep the RTL's connections.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# Eight bands side by side, west to east: chains 0 to 3 take the western
# four, which face u_link0, and chains 4 to 7 the eastern four. Each band is
# walked down its west half and up its east half, in strips 4 um tall, so
# that a chain starts and ends on the hub's north side: the wire from the
# partition arrives along the north channel, and the ports scan_out[7:0]
# sit in the middle of the north edge.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set strip [ord::microns_to_dbu 4.0]

proc walk {flops strip direction} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$direction * ($y / $strip)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  return [lsort -integer -index 1 $ordered]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
  set last_link [$block findInst [expr {$chain < 4 ? "u_link0" : "u_link3"}]]
  set half [expr {[llength $band] / 2}]
  set ordered [concat [walk [lrange $band 0 [expr {$half - 1}]] $strip -1] \
    [walk [lrange $band $half end] $strip 1]]

  # Buffers that placement put between the partition and the port go: the
  # port's net is driven from the hub from now on.
  set tail [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set source [$last_link findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set net [$source getNet]
  $source disconnect
  while {$net ne $tail} {
    set loads [$net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "scan_out\[$chain\]: [$net getName] leads to more than a buffer"
    }
    set next [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $next
  }
  foreach iterm [$tail getITerms] {
    if {[$iterm isOutputSignal]} {
      error "scan_out\[$chain\] keeps a driver"
    }
  }

  set previous [odb::dbNet_create $block "scan_hub_in_$chain"]
  $source connect $previous
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # A buffer joins the last flop to the port's net, since that flop's QN
  # also drives the hub's own logic.
  set buffer [odb::dbInst_create $block $buffer_master "scan_hub_out_$chain"]
  lassign [[lindex $ordered end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $tail
  puts "scan chain $chain: [llength $ordered] flops"
}
