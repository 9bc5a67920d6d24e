source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl

load_design $build/cts.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]

# The abstracts of the hardened blocks, the memories and at the top the
# partitions, leave out much of the metal and gate area behind their pins,
# so check_antennas underrates the nets that cross their edges: a memory's
# own wire alone takes up to 41% of the rule, and the kit's rule counts a
# driver or diode only from the metal that joins it. Every such net is
# protected here, before any wire is drawn: a diode beside each input pin
# of a block, and beside each gate input that one of a block's outputs
# drives. Nets with a routing rule of their own (the clock trunks) carry
# their own diodes.
#
# A diode that the legaliser pushes away from its pin joins the net through
# a higher metal, and a gate inside the memory then sees the lower wires
# without it (diodes left 60 to 245 um away by the legaliser kept 4 of 14
# such gates over the rule); a far diode also loads the net with its own
# wire (a memory output's net went 20 fF over its 60 fF limit). So each
# diode is put on a free site beside its pin and held there while the
# other cells are legalised round it: a memory pin's in the nearest rows
# outside the halo, a gate's in its own row or the nearest ones.
# The first free site for a diode centred on x = CENTRE, in ROWS (most
# wanted first): level with CENTRE in every row first, then one diode width
# aside at a time, up to sixteen. Taken are the diodes placed so far and the
# cells that the legaliser may not move; every other cell is moved off the
# diode when it is legalised. Returns {x y orient}, or {} when none is free.
proc free_diode_site {rows centre master taken} {
  upvar $taken used
  global fixed_spans
  set width [$master getWidth]
  for {set step 0} {$step <= 32} {incr step} {
    foreach row $rows {
      set r [$row getBBox]
      set site [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]
      set ideal [expr {$origin + round(double($centre - $width / 2 - $origin) / $site) * $site}]
      set x [expr {$ideal + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $width}]
      if {$x < [$r xMin] || $x + $width > [$r xMax]} {
        continue
      }
      set free 1
      set y [lindex [$row getOrigin] 1]
      foreach {lo hi} [concat [expr {[dict exists $used $row] ? [dict get $used $row] : {}}] \
          [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}]] {
        if {$x < $hi && $x + $width > $lo} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend used $row $x [expr {$x + $width}]
        return [list $x $y [$row getOrient]]
      }
    }
  }
  return {}
}

# rows that hold x = CENTRE, by their distance from y = Y, nearest first
proc rows_near {centre y width {count 5}} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMin] > $centre - $width || [$r xMax] < $centre + $width} {
      continue
    }
    set middle [expr {([$r yMin] + [$r yMax]) / 2}]
    lappend rows [list [expr {abs($middle - $y)}] $row]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# A memory pin's diode goes in the rows outside the halo on the pin's side,
# level with the pin first, so that the wire that comes up to the pin
# passes over its diode and joins it on its own layer.
proc memory_diode_site {memory pin master taken} {
  upvar $taken used
  set box [$memory getBBox]
  set width [$master getWidth]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set south [expr {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMin] > $centre - $width || [$r xMax] < $centre + $width} {
      continue
    }
    if {$south && [$r yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$r yMax]}] $row]
    } elseif {!$south && [$r yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$r yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 5] {lindex $entry 1}]
  return [free_diode_site $rows $centre $master used]
}

# A gate's diode goes beside the gate's pin, in its own row or the nearest
# ones, so that it adds no wire of its own.
proc gate_diode_site {pin master taken} {
  upvar $taken used
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  return [free_diode_site [rows_near $centre $y [$master getWidth]] $centre $master used]
}

proc protect_block_pins {} {
  global kit macro_masters memory_masters
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $kit(diode)]
  set count 0
  set nets 0
  set held {}
  set taken [dict create]
  # cells that the legaliser may not move (taps, end caps, trunk cells), by
  # the y of their row
  global fixed_spans
  set fixed_spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && [[$inst getMaster] getType] ne "BLOCK"} {
      set b [$inst getBBox]
      dict lappend fixed_spans [$b yMin] [$b xMin] [$b xMax]
    }
  }
  foreach macro [concat {*}[lmap name $macro_masters {insts_of_master $name}]] {
    set memory [expr {[[$macro getMaster] getName] in $memory_masters}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set targets [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set targets [lmap load [$net getITerms] {expr {[$load isInputSignal] && [$load getInst] ne $macro ? $load : [continue]}}]
      } else {
        continue
      }
      incr nets
      foreach target $targets {
        set box [$target getBBox]
        set diode [odb::dbInst_create $block $master block_diode_$count]
        if {$target ne $iterm} {
          set site [gate_diode_site $box $master taken]
        } elseif {$memory} {
          set site [memory_diode_site $macro $box $master taken]
        } else {
          set site {}
        }
        if {[llength $site] == 3} {
          lassign $site x y orient
          $diode setOrient $orient
          $diode setLocation $x $y
          $diode setPlacementStatus FIRM
          lappend held $diode
        } else {
          $diode setLocation [$box xMin] [$box yMin]
          $diode setPlacementStatus PLACED
        }
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  global_connect
  detailed_placement
  foreach diode $held {
    $diode setPlacementStatus PLACED
  }
  # A site that the legaliser does not take as one (it rejected 7 of the
  # partition's gate diodes as outside its rows) loses its diode to the
  # legaliser, which moves only cells that are not legal.
  if {[catch {check_placement} message]} {
    puts "block pins: placement check after the held diodes: $message"
    detailed_placement
  }
  puts "block pins: $count diodes on $nets pins, [llength $held] of them put on a free site beside their pin"
}

protect_block_pins

# Metal2 carries the pin access and the jogs under the straps, so it is
# derated most, unless the level's setup sets its own figure
set_global_routing_layer_adjustment Metal2 [expr {[info exists metal2_adjustment] ? $metal2_adjustment : 0.65}]
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build/reports/grt_congestion.rpt

estimate_parasitics -global_routing
report_stage grt_before_repair

# setup and hold again on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/grt_congestion.rpt

# The diodes are legalised without the rule's padding, so their
# neighbours are placed again and their nets routed again.
#
# The cells of the clock rule's nets keep their places through the repair.
# A tree cell that the repair's legaliser moves sends its net back to the
# maze route, which stopped there with GRT-0183 (heap underflow) on one of
# the top's ahb_clk branch nets; the tree is balanced as placed, too.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend tree_cells $inst
    }
  }
}
repair_antennas $kit(diode) -iterations 5 -ratio_margin 30
foreach inst $tree_cells {
  $inst setPlacementStatus PLACED
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/grt_congestion.rpt
check_antennas -report_file $build/reports/grt_antennas.txt
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
report_worst_paths $build/reports/grt_paths.txt 40

# The clock trunks are routed here, in a session of their own, since the
# router keeps the nets it saw at its first run. The session's routing
# layers are the rule's, because a trunk can otherwise jog on Metal3 through
# the window that another trunk's pin opens; the pins are still reached by
# via stacks.
set_routing_layers -signal [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end] \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]
route_clock_trunks 0.75 1.0 -output_drc $build/reports/trunk_drc.rpt -droute_end_iter 8 -verbose 1
save_design grt
