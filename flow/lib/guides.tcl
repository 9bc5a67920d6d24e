# Route guides for local nets, and the check that every signal net is routed.
#
# After insert_buffer inside an incremental global route, a new net whose
# pins all lie in one global-routing cell gets no guide, and the detailed
# router then leaves it without a wire and reports no violation. The first
# clean make signoff of the trunk-layer flow met this on two antenna buffers
# of the top (runs/clean-signoff-2.rst), and the sign-off's routing and LVS
# checks found the two nets open. Such nets get guides here over the cells
# that their pins span, on Metal1 to Metal3, ahead of each detailed route
# after the main one.

proc guide_local_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set m1 [$tech findLayer Metal1]
  set m2 [$tech findLayer Metal2]
  set m3 [$tech findLayer Metal3]
  set guided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
      continue
    }
    set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lassign [gcell_span $xs $x0 $x1 [$die xMin] [$die xMax]] gx0 gx1
    lassign [gcell_span $ys $y0 $y1 [$die yMin] [$die yMax]] gy0 gy1
    set rect [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
    set pin_guide [odb::dbGuide_create $net $m1 $m2 $rect 0]
    $pin_guide setIsConnectedToTerm 1
    odb::dbGuide_create $net $m2 $m3 $rect 0
    odb::dbGuide_create $net $m3 $m2 $rect 0
    lappend guided [$net getName]
  }
  puts "local nets given guides: [llength $guided] [lrange $guided 0 9]"
  return $guided
}

# A net routed again in an incremental session gets new guides from the
# global route. Where the net ends on a memory pin, the route of the
# antenna session has left the pin off the wire without reporting it (the
# partition's store input A_DIN[18], routed again from the route stage's
# database). It reached the pin with these guides, over the span of the
# net's pins on every routing layer, in a session without the antenna
# repair (flow/lib/antenna.tcl), so each named net with a memory or
# partition pin gets them in place of the global route's.
# A net by a name as a report gives it: the router's (brackets escaped),
# OpenSTA's (brackets bare) or the database's own.
proc find_named_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc guide_block_nets {names} {
  global min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  set layers [list [$tech findLayer Metal1]]
  for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} \
      {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
  }
  set guided {}
  foreach name $names {
    set net [find_named_net $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"
        || [llength [lmap iterm [$net getITerms] {
          expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" ? $iterm : [continue]}}]] == 0} {
      continue
    }
    set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lassign [gcell_span $xs $x0 $x1 [$die xMin] [$die xMax]] gx0 gx1
    lassign [gcell_span $ys $y0 $y1 [$die yMin] [$die yMax]] gy0 gy1
    set rect [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set layer [lindex $layers $i]
      foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
        if {$j >= 0 && $j < [llength $layers]} {
          set guide [odb::dbGuide_create $net $layer [lindex $layers $j] $rect 0]
          $guide setIsConnectedToTerm 1
        }
      }
    }
    lappend guided [$net getName]
  }
  puts "nets on memory or partition pins given guides over their span: [llength $guided] [lrange $guided 0 9]"
  return $guided
}

# the grid lines round the span lo..hi, within the die
proc gcell_span {lines lo hi die_lo die_hi} {
  set from $die_lo
  set to $die_hi
  foreach line $lines {
    if {$line <= $lo} {
      set from $line
    }
  }
  foreach line [lreverse $lines] {
    if {$line > $hi} {
      set to $line
    }
  }
  return [list $from $to]
}

# Every signal net with two terminals or more has a wire; the stage stops
# otherwise, naming the nets.
proc check_routed_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    error "unrouted nets: [llength $open]: [lrange $open 0 19]"
  }
  puts "routed nets: every signal net with two terminals or more has a wire"
}
