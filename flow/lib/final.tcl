source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl
source flow/lib/guides.tcl
source flow/lib/parasitics.tcl
source flow/lib/trees.tcl

# Endpoints that miss setup or hold at either corner, in func and with the
# chains' hold checks in, and the electrical limits broken. A hold slack
# under hold_limit counts as a miss.
proc timing_misses {{hold_limit 0.0}} {
  set misses [dict create]
  dict set misses setup [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]]
  dict set misses hold [llength [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 100000 -endpoint_path_count 1]]
  unset_case_analysis [get_ports scan_en]
  dict set misses shift_hold [llength [find_timing_paths -path_delay min -slack_max $hold_limit -group_path_count 100000 -endpoint_path_count 1]]
  set_case_analysis 0 [get_ports scan_en]
  dict set misses slew [sta::max_slew_violation_count]
  dict set misses capacitance [sta::max_capacitance_violation_count]
  dict set misses fanout [fanout_misses]
  puts "misses: $misses"
  return $misses
}

# Macro inputs whose edge is slower than the macro allows, driven as a
# rule by the delay cells of hold repair: each gets a buffer of its own
# beside the pin.
proc buffer_slow_macro_pins {{limit 0.55}} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $limit || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [iterm_xy $iterm] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list [get_full_name $pin]] \
        -buffer_name macro_slew_$count -net_name macro_slew_${count}_net \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 10.0}]]
      incr count
    }
  }
  puts "macro pins buffered for slew: $count"
  return $count
}

# Nets with more than the kit's 8 loads, antenna diodes aside. The timer's
# own fanout count crashes on this database (CheckFanouts, signal 11).
proc fanout_misses {} {
  global kit
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $kit(diode) ? $iterm : [continue]}}]]
    incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
    if {$loads > 8} {
      incr count
    }
  }
  return $count
}

# One round of repair on the routed database. Fill comes out to make room,
# the changed nets are routed again and fill goes back in.
proc eco_round {body} {
  global kit build

  # The round keeps the clock trunks' wires, so their cells stay in place.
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
    $inst setPlacementStatus FIRM
  }

  remove_fillers
  global_route -start_incremental
  set ::held_cells {}
  uplevel 1 $body

  # A moved cell is held while the legaliser makes room around it, or it
  # would go back to the site that it left.
  detailed_placement
  foreach inst $::held_cells {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  guide_local_nets
  route_around_clock_trunks \
    -output_drc $build/reports/eco_drc.rpt -droute_end_iter 4 -verbose 1
  check_routed_nets

  # Rerouted nets that break the antenna rules again are repaired in the
  # session after this one (flow/lib/antenna.tcl).
  foreach inst $trunk_cells {
    $inst setPlacementStatus PLACED
  }
  filler_placement $kit(fill_cells)
  global_connect
}

# Markers that the router left, as {net x y} from its report: the signal
# nets only, since the other side of each marker is a supply shape.
proc router_markers {file} {
  set markers {}
  if {![file exists $file]} {
    return $markers
  }
  set report [open $file]
  set nets {}
  while {[gets $report line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:(\S+)} $sources] {
        expr {[string match net:* $source] ? [continue] : $source}}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      foreach net $nets {
        if {$net ni {VDD VSS}} {
          lappend markers [list $net [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
      }
    }
  }
  close $report
  return $markers
}

# A cell whose pin the router could not reach beside a supply shape on
# Metal2 (the jogs of the rail stacks) is moved along its row clear of that
# shape, to the nearer side, and the nets on it lose their wires so that
# they are routed again.
proc move_off_markers {markers} {
  global kit
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu $kit(site_width)]
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set moved {}
  foreach marker $markers {
    lassign $marker name x y
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set low ""
    set high ""
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getTechLayer] eq $metal2
              && [$box xMin] - 1000 <= $x && $x <= [$box xMax] + 1000
              && [$box yMin] - 1000 <= $y && $y <= [$box yMax] + 1000} {
            set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
            set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
          }
        }
      }
    }
    if {$low eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$box xMin] <= $high && $low <= [$box xMax] && [$box yMin] - 1000 <= $y && $y <= [$box yMax] + 1000
          && ![[$inst getMaster] isBlock] && $inst ni $moved} {
        set right [expr {(($high + $site - 1) / $site + 1) * $site}]
        set left [expr {(($low - [$box getDX]) / $site - 1) * $site}]
        set target [expr {$right - [$box xMin] < [$box xMin] - $left ? $right : $left}]
        $inst setLocation $target [$box yMin]
        $inst setPlacementStatus FIRM
        lappend moved $inst
      }
    }
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "router markers: [llength $markers], cells moved [llength $moved]"
  set ::held_cells $moved
  return [llength $moved]
}

load_design $build/route.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]
read_corner_spefs $build/route
report_stage route

source flow/$block/eco.tcl

# The diodes of the antenna repair are legalised without the rule's
# padding, so a placement failure here is reported and left to the rule
# script rather than stopping the stage.
if {[catch {check_placement -verbose} message]} {
  warn "placement: $message"
}
check_antennas -report_file $build/reports/eco_antennas.txt
save_design final
write_def $build/final.def
write_verilog $build/final.v
