# The router takes its guides as advice, and reaches a clock trunk's pins
# along Metal2 and Metal3 for several microns. The nets under the clock
# rule are therefore routed first and alone, with every other net held and
# the layers below the rule closed except within reach of each trunk pin.
# Of a long pin (a buffer's output) only the middle span is open, so that
# its opening gives no other trunk a way past.
proc route_clock_trunks {reach span args} {
  global rules
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set trunks {}
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend trunks $net
    } else {
      lappend held $net
    }
  }
  if {[llength $trunks] == 0} {
    return
  }
  set guides [hold_nets $held]

  set pins {}
  foreach net $trunks {
    lappend pins {*}[lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend pins {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
    }
  }
  set reach [ord::microns_to_dbu $reach]
  set span [ord::microns_to_dbu $span]
  set windows {}
  foreach box $pins {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend windows [list [expr {max(max([$box xMin], $x - $span) - $reach, [$die xMin])}] \
      [expr {max(max([$box yMin], $y - $span) - $reach, [$die yMin])}] \
      [expr {min(min([$box xMax], $x + $span) + $reach, [$die xMax])}] \
      [expr {min(min([$box yMax], $y + $span) + $reach, [$die yMax])}]]
  }
  set closed [outside_windows $die $windows]
  set obstructions {}
  set lowest [[$tech findLayer [lindex $rules(clock_layers) 0]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
      foreach box $closed {
        lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
      }
    }
  }
  puts "clock trunks: [llength $trunks] nets routed alone, [llength $obstructions] boxes closed below [lindex $rules(clock_layers) 0]"

  detailed_route {*}$args

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  release_nets $held $guides
}

# the die outside the windows, as boxes band by band between the windows'
# edges
proc outside_windows {die windows} {
  set edges [lsort -integer -unique [concat [$die yMin] [$die yMax] {*}[lmap window $windows {lindex $window 1}] \
    {*}[lmap window $windows {lindex $window 3}]]]
  set windows [lsort -integer -index 1 $windows]
  set closed {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 >= $high} {
        break
      }
      if {$y1 > $low} {
        lappend spans [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend closed [list $x $low $x0 $high]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend closed [list $x $low [$die xMax] $high]
    }
  }
  return $closed
}

# The main route leaves the trunks as they are: they are held, and their
# wires stand in as obstructions, those on the rule's layers widened so
# that other nets keep the rule's spacing. Shapes on the pin layer lie on
# the trunks' own pins and are left out.
proc route_around_clock_trunks {args} {
  global rules
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set trunks [lmap net [$block getNets] {
    expr {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" ? $net : [continue]}}]
  set obstructions {}
  foreach net $trunks {
    set rule [$net getNonDefaultRule]
    foreach shape [wire_boxes $net] {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getRoutingLevel] == 1} {
        continue
      }
      set grow 0
      if {[$layer getType] eq "ROUTING" && [$layer getName] in $rules(clock_layers)
          && min($x1 - $x0, $y1 - $y0) >= [[$rule getLayerRule $layer] getWidth]} {
        set grow [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      }
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  set guides [hold_nets $trunks]
  puts "clock trunks: [llength $trunks] nets held, [llength $obstructions] shapes as obstructions"

  # The router drops the wires of nets that it does not route, so the
  # trunks' wires are detached meanwhile. The access points that the first
  # run left in the database stop the router's second run (signal 11), so
  # they are cleared.
  set wires [detach_clock_trunks]
  clear_access_points
  detailed_route {*}$args

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  release_nets $trunks $guides
  attach_clock_trunks $wires
}

# Routed trunks' wires taken off their nets, as {net wire} pairs, and put
# back. A wire that a net has meanwhile gained is dropped.
proc detach_clock_trunks {} {
  set pairs {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      set wire [$net getWire]
      $wire detach
      lappend pairs [list $net $wire]
    }
  }
  return $pairs
}

proc attach_clock_trunks {pairs} {
  foreach pair $pairs {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

proc clear_access_points {} {
  set block [ord::get_db_block]
  set indices [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        $iterm setAccessPoint $mpin NULL
      }
    }
    dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
  }
  dict for {master used} $indices {
    foreach index [dict keys $used] {
      $master clearPinAccess $index
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Held nets are special, which the router leaves alone, and their guides are
# put aside, since the router reads them all. Returns the guides.
proc hold_nets {nets} {
  set guides {}
  foreach net $nets {
    $net setSpecial
    foreach guide [$net getGuides] {
      lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
  return $guides
}

proc release_nets {nets guides} {
  foreach net $nets {
    $net clearSpecial
  }
  foreach entry $guides {
    lassign $entry net layer via_layer box congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Every shape of a net's routed wire as {layer x0 y0 x1 y1} in dbu: wires,
# the pads and cuts of its vias and the router's patches. The Tcl interface
# gives no patch coordinates, so they are read from the wire's operands.
proc wire_boxes {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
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
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $point] > 0 && !$virtual && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          lassign $point px py pext
          set half [expr {$width / 2}]
          if {$px == $x} {
            set low [expr {min($py, $y) - ($py < $y ? $pext : $extension)}]
            set high [expr {max($py, $y) + ($py < $y ? $extension : $pext)}]
            lappend boxes [list $layer [expr {$x - $half}] $low [expr {$x + $half}] $high]
          } else {
            set low [expr {min($px, $x) - ($px < $x ? $pext : $extension)}]
            set high [expr {max($px, $x) + ($px < $x ? $extension : $pext)}]
            lappend boxes [list $layer $low [expr {$y - $half}] $high [expr {$y + $half}]]
          }
        }
        set point [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
      8 {
        lassign [lindex $patches 0] x0 y0 x1 y1
        set patches [lrange $patches 1 end]
        lassign $point x y
        lappend boxes [list [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}
