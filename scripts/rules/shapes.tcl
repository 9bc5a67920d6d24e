# The Tcl interface gives no patch coordinates, so each patch's offsets are
# read from the wire's own operands (a patch is opcode 14 and three operands).
proc wire_patches {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  return $patches
}

proc via_shapes {via x y} {
  global via_cache
  set name [$via getName]
  if {![info exists via_cache($name)]} {
    set via_cache($name) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set kind [expr {[$layer getType] eq "CUT" ? "cut" : "via"}]
      lappend via_cache($name) [list $kind [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes {}
  foreach box $via_cache($name) {
    lassign $box kind layer x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    lappend shapes [list $kind $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $width]
  }
  return $shapes
}

proc segment {layer width from to} {
  lassign $from x0 y0 ext0
  lassign $to x1 y1 ext1
  set half [expr {$width / 2}]
  if {$x0 == $x1} {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    set ext_low [expr {$y0 <= $y1 ? $ext0 : $ext1}]
    set ext_high [expr {$y0 <= $y1 ? $ext1 : $ext0}]
    return [list wire $layer [expr {$x0 - $half}] [expr {$low - $ext_low}] [expr {$x0 + $half}] [expr {$high + $ext_high}] $width]
  }
  if {$y0 != $y1} {
    error "diagonal segment on $layer from $x0 $y0 to $x1 $y1"
  }
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  set ext_low [expr {$x0 <= $x1 ? $ext0 : $ext1}]
  set ext_high [expr {$x0 <= $x1 ? $ext1 : $ext0}]
  return [list wire $layer [expr {$low - $ext_low}] [expr {$y0 - $half}] [expr {$high + $ext_high}] [expr {$y0 + $half}] $width]
}

# Every shape of a net's routed wire as {kind layer x0 y0 x1 y1 width} in
# dbu, kind being wire, via (a via's metal pad), cut or patch. Virtual
# wires have no shape.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set patches [wire_patches $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set point {}
  set virtual 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    switch $op {
      0 - 1 - 2 - 3 {
        set width [$layer getWidth]
        set virtual [expr {$op == 3}]
        set point {}
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point] > 0 && !$virtual && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          lappend shapes [segment [$layer getName] $width $point [list $x $y $ext]]
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes {*}[via_shapes $via {*}[lrange $point 0 1]]
        set width [$layer getWidth]
      }
      8 {
        lassign [lindex $patches 0] x0 y0 x1 y1
        set patches [lrange $patches 1 end]
        lassign $point x y
        lappend shapes [list patch [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {min($x1 - $x0, $y1 - $y0)}]]
      }
    }
  }
  return $shapes
}

# special wires and their via pads and cuts
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lappend shapes {*}[via_shapes $via {*}[$sbox getViaXY]]
      } else {
        lappend shapes [list strap [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] \
          [expr {min([$sbox getDX], [$sbox getDY])}]]
      }
    }
  }
  return $shapes
}

# a master's box placed by an instance, for the orientations without turn
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "[$inst getName] is turned ([$inst getOrient])"
}

# obstructions and pins of the macros and partitions on the named layers
proc instance_shapes {layers} {
  set shapes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set boxes [lmap box [$master getObstructions] {list obstruction $box}]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[lmap box [$mpin getGeometry] {list pin $box}]
      }
    }
    foreach entry $boxes {
      lassign $entry kind box
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} {
        continue
      }
      lassign [placed_box $inst $box] x0 y0 x1 y1
      lappend shapes [list "[$inst getName] $kind" [$layer getName] $x0 $y0 $x1 $y1 [expr {min($x1 - $x0, $y1 - $y0)}]]
    }
  }
  return $shapes
}

# Liberty view of a master: buffer, inverter, or the names of its clock
# inputs, of which a clock gate has one that clocks no register
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    set kind none
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set clocks {}
    set gate 0
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
        lappend clocks [get_property $port name]
        if {![get_property $port is_register_clock] && ![get_property $cell is_memory] && ![$master isBlock]} {
          set gate 1
        }
      }
    }
    set kind [list [expr {$gate ? "gate" : "sink"}] $clocks]
  }
  set master_kinds($name) $kind
  return $kind
}

# Nets between a port and a clock pin, through buffers, inverters and clock
# gates, each mapped to its role: trunk when every load is a buffer or an
# inverter, leaf when it reaches a clock pin.
proc clock_nets {} {
  set block [ord::get_db_block]
  set roles [dict create]
  foreach inst [$block getInsts] {
    lassign [master_kind [$inst getMaster]] kind pins
    if {$kind ni {sink gate}} {
      continue
    }
    foreach pin $pins {
      set net [[$inst findITerm $pin] getNet]
      set path {}
      while {$net ne "NULL" && ![dict exists $roles [$net getName]] && [llength $path] < 64} {
        lappend path $net
        if {[llength [$net getBTerms]] > 0} {
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          set path {}
          break
        }
        set master [[$driver getInst] getMaster]
        lassign [master_kind $master] kind clocks
        if {$kind eq "buffer"} {
          set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        } elseif {$kind eq "gate"} {
          set input [[$driver getInst] findITerm [lindex $clocks 0]]
        } else {
          set path {}
          break
        }
        set net [$input getNet]
      }
      if {$net eq "NULL" || [llength $path] >= 64} {
        continue
      }
      foreach member $path {
        dict set roles [$member getName] [net_role $member]
      }
    }
  }
  return $roles
}

# antenna diodes on a trunk leave it a trunk
proc net_role {net} {
  global kit
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getName] ne $kit(diode) && [lindex [master_kind $master] 0] ne "buffer"} {
      return leaf
    }
  }
  return trunk
}

# boxes around a net's cells and ports, grown by reach on every side
proc stub_windows {net reach} {
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
  }
  return [lmap box $boxes {list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]}]
}

proc inside_any {shape windows} {
  lassign $shape kind layer x0 y0 x1 y1
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
      return 1
    }
  }
  return 0
}
