# The last misses on the routed top, found with its extracted
# parasitics at both corners, the cells whose pins the router could not
# reach and the nets that break the antenna rules. A clean database passes
# through unchanged.
set misses [timing_misses $eco_hold_margin]
set markers [router_markers $build/reports/route_drc.rpt]
set antennas [check_antennas]
if {[tcl::mathop::+ {*}[dict values $misses]] > 0 || [llength $markers] > 0 || $antennas > 0} {
  remove_fillers
  global_route -start_incremental
  set ::held_cells {}
  move_off_markers $markers

  # The trunks' cells and diodes stay where they are, since a cell that
  # the legaliser moves loses its nets' wires, and a trunk routed again
  # here leaves the rule's layers.
  set trunk_cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend trunk_cells [$iterm getInst]
      }
    }
  }
  set trunk_cells [lsort -unique $trunk_cells]
  foreach inst $trunk_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held_cells $inst
    }
  }
  if {[split_wide_clock_nets] > 0} {
    apply_clock_rule
  }
  # A net whose driver or loads repair changes loses its extracted
  # parasitics, and with no estimate behind them the timer took it as a
  # bare wire load: the patched top's AHB read path read +0.754 ns after
  # repair and -0.150 ns at sign-off. Placement estimates now stand in for
  # the changed nets, and every other net keeps its extracted figures.
  estimate_parasitics -placement
  read_corner_spefs $build/route

  # The ECO and the antenna sessions after it reroute long wires, so slew
  # and capacitance are repaired with 15% to spare: with the slew limit
  # alone, a 2.5 ns edge on the AHB read path (a sg13g2_a221oi_1 on a long
  # net) came out 15 ps over it at sign-off.
  repair_design -cap_margin 15 -slew_margin 15

  # Repair leaves some drivers over their capacitance limit on the
  # extracted nets (port buffers of the smallest drive on the long AHB
  # inputs, a flop on a long net), so each such buffer is swapped for one
  # two sizes up, and any other driver gets a buffer of its own beside it.
  tee -variable ::capacitance -quiet {report_check_types -max_capacitance -violators}
  foreach {line name pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $::capacitance] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] && $size < 16} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {min($size * 4, 16)}]]
      puts "capacitance: $name sg13g2_buf_$size to sg13g2_buf_[expr {min($size * 4, 16)}]"
    } elseif {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set box [$inst getBBox]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$inst findITerm $pin] getNet] getName] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name capacitance_buffer -net_name capacitance_buffer_net
      puts "capacitance: $name/$pin gets a sg13g2_buf_8"
    }
  }
  # Memory pins get a buffer of their own from 0.45 ns, a quarter under the
  # memories' 0.595 ns limit: the ECO's reroute and the antenna sessions
  # after it lengthen wires, and a placement buffer (sg13g2_buf_1) at a
  # counter memory's address pin, at 0.55 ns or less here, reached 0.608 ns
  # at sign-off.
  buffer_slow_macro_pins 0.45

  # The AHB read path reads up to 0.45 ns worse at sign-off than on the
  # routed parasitics that the ECO starts from, since the ECO reroutes its
  # long wires, so setup is repaired with twice that to spare.
  repair_timing -setup -setup_margin 0.9
  repair_timing -hold -hold_margin $eco_hold_margin
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion

  # Nets that still break the antenna rule are repaired in a session of
  # their own (flow/lib/antenna.tcl), since a second routing run in this
  # session stops the router in its third iteration
  # (vector<bool>::_M_fill_insert).

  # The trunks keep the wires of the route stage, which alone meet the
  # clock rule. They are held for the whole ECO, their wires standing in as
  # obstructions widened to the rule's spacing, and the other nets are
  # routed around them, as route_around_clock_trunks does for one run.
  # Holding and releasing them between two runs in one session stops the
  # router (DRT-0053).
  set trunks [lmap net [[ord::get_db_block] getNets] {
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
      lappend obstructions [odb::dbObstruction_create [ord::get_db_block] $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    }
  }
  set guides [hold_nets $trunks]
  set wires [lmap net $trunks {$net getWire}]
  foreach wire $wires {
    $wire detach
  }
  clear_access_points
  puts "clock trunks: [llength $trunks] nets held through the ECO"
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 8 -verbose 1

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  release_nets $trunks $guides
  foreach net $trunks wire $wires {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  filler_placement $kit(fill_cells)
  global_connect
  timing_misses
}
