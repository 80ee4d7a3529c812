# Antenna diodes at the edges of hardened blocks, before global routing
# A block's abstract (the lanes' LEF written by OpenROAD, the PHY's LEF written from its
# figures) carries no antenna areas, so the router's antenna check sees neither the gates
# behind a block's input pins nor the missing diffusion behind its output pins, and nets
# across a block's edge can break the kit's antenna rule in the GDS while check_antennas
# passes. Each such net therefore gets an sg13g2_antennanp: beside the block's pin for an
# input of the block, and beside each standard-cell gate that a block's output drives.
# The masters are listed in ANTENNA_BLOCKS. Clock nets are left alone, since their
# drivers stand beside the pins after the tree. The diodes are legalized with the cells
# around them, and the supplies are connected again.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "block_antennas: sg13g2_antennanp not found in the libraries"
}
set diode_pin [$diode_master findMTerm A]
if {$diode_pin eq "NULL"} {
  error "block_antennas: sg13g2_antennanp has no pin A"
}

proc block_antenna_place {block master pin net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm [$pin getName]] connect $net
}

proc block_antenna_tied {net} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SRAM inputs
# The SRAM's LEF gives its inputs' gate areas, but the kit's deck read strictly still
# finds its input gates over the ratio where the driver joins only above Metal3. With
# ANTENNA_BLOCK_INPUTS_ONLY each input gets a diode, except where a tie cell drives it,
# and the outputs none, since the LEF gives their diffusion.
set inputs_only [expr {[info exists ::env(ANTENNA_BLOCK_INPUTS_ONLY)] && $::env(ANTENNA_BLOCK_INPUTS_ONLY)}]

set count_inputs 0
set count_gates 0
set index 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $::env(ANTENNA_BLOCKS) [$master getName]] < 0} {
    continue
  }
  incr blocks
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if {$inputs_only && ($io ne "INPUT" || [block_antenna_tied $net])} {
      continue
    }
    if {$io eq "INPUT"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      block_antenna_place $block $diode_master $diode_pin $net $x $y "block_antenna_[incr index]"
      incr count_inputs
    } elseif {$io eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if {[$sink_inst isBlock] || ![$sink isInputSignal]} {
          continue
        }
        lassign [$sink_inst getLocation] x y
        block_antenna_place $block $diode_master $diode_pin $net $x $y "block_antenna_[incr index]"
        incr count_gates
      }
    }
  }
}
if {$blocks == 0} {
  error "block_antennas: no instance of ANTENNA_BLOCKS ($::env(ANTENNA_BLOCKS)) in the design"
}
puts "block_antennas: $count_inputs diodes at block inputs, $count_gates at gates driven by blocks, $blocks blocks"

# Gates behind the level's own input ports
# A hardened level's abstract carries no antenna areas either, so the level above it sees
# neither the gates behind its input pins nor the wire up to them, and may join its own
# driver or diode to the pin only through a higher metal; below that metal the two levels'
# wire then counts against the gate alone. With ANTENNA_INPUT_PORTS each gate on an input
# port's net, the clock's included, gets a diode beside it inside the level, which the
# level's own router joins from the lowest metal on. A block's pin on such a net has its
# diode from the part above.
set count_ports 0
set count_port_gates 0
if {[info exists ::env(ANTENNA_INPUT_PORTS)] && $::env(ANTENNA_INPUT_PORTS)} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr count_ports
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      if {[$sink_inst isBlock] || ![$sink isInputSignal]
          || [[$sink_inst getMaster] getName] eq [$diode_master getName]} {
        continue
      }
      lassign [$sink_inst getLocation] x y
      block_antenna_place $block $diode_master $diode_pin $net $x $y "block_antenna_[incr index]"
      incr count_port_gates
    }
  }
  if {$count_port_gates == 0} {
    error "block_antennas: ANTENNA_INPUT_PORTS is set, but no gate is on an input port's net"
  }
  puts "block_antennas: $count_port_gates diodes at gates on $count_ports input ports"
}

# A caller that legalizes the diodes itself (the ECO round, flow/eco.tcl, which keeps the
# other cells where they are) sets block_antennas_legalize to 0.
if {![info exists block_antennas_legalize] || $block_antennas_legalize} {
  detailed_placement
  check_placement
  global_connect
}
