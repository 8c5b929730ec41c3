# Port buffers next to their pins

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$net getITermCount] == 1} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc partition_pins_only {net {buffer ""}} {
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
    incr found
  }
  return [expr {$found > 0}]
}

# Transmit output buffers
# Each transmit output leaves its partition through the partition's own port
# buffer, which then drives only this buffer's input 2 um away. The flow's
# BUFx2 took 57 ps at SS to drive the port's 10 fF, all of it counted against
# the partition's transmit budget; a BUFx4f in LVT takes 34 ps for 2 ps more
# at the partition's buffer. Sign-off asks for a buffer of the top's at every
# port, so the port cannot be wired to the partition pin itself.
set transmit_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set buffer [port_buffer $net]
  if {$buffer eq ""} {
    continue
  }
  set inner [[$buffer findITerm A] getNet]
  if {$inner eq "NULL" || [$inner getBTermCount] != 0 || ![partition_pins_only $inner $buffer]} {
    continue
  }
  $buffer swapMaster $transmit_master
  incr swapped
}

# An input that the flow's port buffering passed over gets its buffer here.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  if {[$bterm getName] eq "clk" || [$net getITermCount] == 0 || [port_buffer $net] ne ""} {
    continue
  }
  incr added
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  set inner [odb::dbNet_create $block "port_buffer_${added}_out"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
}

# Every port buffer is pulled onto its pin, so that the link ports'
# buffers fill the south strip under their partition pins. Detailed
# placement legalizes them.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set buffer [port_buffer $net]
  if {$buffer eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "port buffers: $swapped on partition outputs made BUFx4f, $added added, $moved pulled to their pins"
