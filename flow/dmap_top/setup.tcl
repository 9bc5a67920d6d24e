set top dmap_top
set blackboxes {dmap_channel}
set memory_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}
set partition_masters {dmap_channel}
set macro_masters [concat $memory_masters $partition_masters]

# synthesis aims at the faster of the three clocks
set abc_period_ps 9564

# floorplan: the partitions in a column, channels beside and between them
set grid_step 15.12
set core_margin_x 15.12
set core_margin_y 15.12
set side_channel 90.72
set partition_gap 45.36
set south_channel 45.36
set north_band 302.4
set macro_halo 40.0
set partition_band 2.4

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Every signal between the partitions' east edges and the north band runs
# up the east channel, about 250 nets side by side beside u_channel1, and
# the channel's cells are sparse, so Metal2 is derated less than in the
# partition's rows to give that bundle room.
set metal2_adjustment 0.35

# The abstract blocks Metal1 to Metal4 over a whole partition and the
# reserved tracks take Metal5, so no wire can cross a partition upright. A
# driver and a load that both lie within a partition's width on either side
# of it are joined only by a detour through a side channel, which the global
# router does not find for the widest partitions. Each such load gets two
# buffers in the nearer side channel, one level with the driver and one
# level with the load, so that every piece of the net runs straight along a
# channel and the repeaters that repair adds stay in it.
proc route_around_partitions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partitions [lmap inst [insts_of_master dmap_channel] {$inst getBBox}]
  set column_west [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
  set column_east [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
  set side(west) [expr {([$core xMin] + $column_west) / 2}]
  set side(east) [expr {($column_east + [$core xMax]) / 2}]
  set clock_ports [concat {*}[lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set blocked {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_xy $iterm] x y
      foreach box $partitions {
        if {$driver_x > [$box xMin] && $driver_x < [$box xMax] && $x > [$box xMin] && $x < [$box xMax]
            && min($driver_y, $y) < [$box yMin] && max($driver_y, $y) > [$box yMax]} {
          lappend blocked [list $iterm $x $y]
          break
        }
      }
    }
    if {[llength $blocked] == 0} {
      continue
    }
    if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] in $clock_ports ? 1 : [continue]}}]] > 0} {
      continue
    }
    set pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
    if {$pin ne "" && [get_property $pin is_clock]} {
      continue
    }
    foreach entry $blocked {
      lassign $entry iterm x y
      set west [expr {abs($driver_x - $side(west)) + abs($x - $side(west))}]
      set east [expr {abs($driver_x - $side(east)) + abs($x - $side(east))}]
      set channel [expr {$west < $east ? $side(west) : $side(east)}]
      foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $iterm} {
          set load [get_full_name $pin]
        }
      }
      foreach {level name} [list $driver_y detour${count}_from $y detour${count}_to] {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list $load] \
          -location [list [ord::dbu_to_microns $channel] [ord::dbu_to_microns $level]] \
          -buffer_name $name -net_name ${name}_net
      }
      incr count
    }
  }
  puts "loads taken round a partition: $count"
  return $count
}

# Repair puts its buffers on the straight line of a net and the legaliser
# drops those over a partition into the nearest gap, which makes new nets
# of that kind, so every legalisation at this level is followed by the
# detours and, where any were needed, legalises again. The partition pin
# repeaters are fixed from the floorplan on, before the grid's Metal2 jogs
# and their keep-outs exist, so they are let go for each legalisation and
# fixed again after it, having moved by a few sites at most.
if {[info commands detailed_placement] ne ""} {
  rename detailed_placement legalise_cells
  proc detailed_placement {args} {
    set repeaters [lmap inst [[ord::get_db_block] getInsts] {
      expr {[string match partition_repeater* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" ? $inst : [continue]}}]
    foreach inst $repeaters {
      $inst setPlacementStatus PLACED
    }
    legalise_cells {*}$args
    if {[route_around_partitions] > 0} {
      legalise_cells {*}$args
    }
    foreach inst $repeaters {
      $inst setPlacementStatus FIRM
    }
  }
}

proc pin_xy {terminal} {
  set box [$terminal getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# placement
set place_density 0.45

# The AHB read mux gathers configuration registers from beside all four
# partitions, and its path to ahb_hrdata reads about 0.4 ns worse at
# sign-off than on the estimated wires, so setup is repaired with that much
# to spare from the tree on.
set setup_margin 0.4

# Hold is repaired with 0.15 ns to spare. The margin was set when the
# partition's timing model carried no derate and missed about 0.07 ns of
# the partition's own clock tree at the fast corner (runs/liberty-compare-1.rst);
# the model now carries the derates (runs/liberty-compare-4.rst). The
# margin is kept as it was, and flat timing (check-flat-timing) stays the
# cross-check of hold across the partitions' edges.
set hold_margin 0.15
set eco_hold_margin 0.12

# scan chains of the top's own flops, by clock domain and port bit
set scan_chains {
  odu_clk {16}
  sys_clk {17}
  ahb_clk {18}
}

# power grid: TopMetal1 straps on the partition's width and pitch, their
# offset taken from the partitions' supply pins so that they lie on them
set strap_width 2.2
set strap_pitch 60.48
set macro_strap_width 1.0
set macro_strap_pitch 13.44

# The top registers what it exchanges with a partition beside that
# partition's pin, so that every boundary net is short and the long run lies
# between two top registers, where repair can buffer it. The placer pulls a
# register towards its logic instead (rx_data[72] landed 1,500 um from its
# pin), so after global placement each register that alone drives or alone
# loads a partition pin is moved level with the pin, just outside the
# partition's edge, and legalised with the rest.
proc place_boundary_registers {} {
  global partition_masters
  set block [ord::get_db_block]
  set offset [ord::microns_to_dbu 12]
  set count 0
  foreach partition [concat {*}[lmap name $partition_masters {insts_of_master $name}]] {
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set others [lmap other [$net getITerms] {expr {[$other getInst] eq $partition ? [continue] : $other}}]
      if {[llength $others] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set register [[lindex $others 0] getInst]
      if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset - [[$register getMaster] getWidth] : [$box xMax] + $offset}]
      $register setLocation $x [expr {$pin_y - [[$register getMaster] getHeight] / 2}]
      incr count
    }
  }
  puts "boundary registers moved beside their partition pins: $count"
}

# Repair buffers every net longer than this. It is the length at which a
# net driven by the kit's weakest output (a flop's Q, 0.3 pF limit) reaches
# half of its capacitance and slew limits at the slow corner with the
# kit's average wire RC (doc/plan.rst, Long nets).
set max_wire_length 850
