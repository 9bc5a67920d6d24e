# The die follows the column of four partitions: side channels west and
# east, a channel under the column, gaps between the partitions and the
# north band for the AHB logic and the counter macros.
proc block_outline {} {
  global grid_step core_margin_x core_margin_y side_channel partition_gap south_channel north_band
  set partition [partition_master]
  set width [ord::dbu_to_microns [$partition getWidth]]
  set height [ord::dbu_to_microns [$partition getHeight]]
  set die_width [expr {2 * ($core_margin_x + $side_channel) + $width}]
  set die_height [expr {2 * $core_margin_y + $south_channel + 4 * $height + 3 * $partition_gap + $north_band}]
  set die_width [expr {ceil($die_width / $grid_step - 1e-6) * $grid_step}]
  set die_height [expr {ceil($die_height / $grid_step - 1e-6) * $grid_step}]
  return [list [list 0 0 $die_width $die_height] \
    [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]]
}

proc partition_master {} {
  set master [[ord::get_db] findMaster dmap_channel]
  if {$master eq "NULL"} {
    error "no abstract of dmap_channel"
  }
  return $master
}

# Partitions at R0 with u_channel0 at the north, each offset by a multiple
# of 15.12 um so that rows and reserved tracks match inside them. The two
# counter macros sit side by side at the north edge, pins facing south.
proc place_block_macros {} {
  global core_margin_x core_margin_y side_channel partition_gap south_channel macro_halo partition_band
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partitions [lsort -command compare_names [insts_of_master dmap_channel]]
  if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
  }
  set memories [lsort -command compare_names [insts_of_master RM_IHPSG13_1P_256x32_c2_bm_bist]]
  if {[llength $memories] != 2} {
    error "expected two counter macros, found [llength $memories]"
  }
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set gap [ord::microns_to_dbu $macro_halo]
  set right [expr {$middle - $gap}]
  foreach inst $memories {
    set master [$inst getMaster]
    set y [reserved_track_below [expr {[$core yMax] - [$master getHeight]}]]
    set x [expr {$right - [$master getWidth]}]
    set x [expr {($x / [ord::microns_to_dbu 0.48]) * [ord::microns_to_dbu 0.48]}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    halo_blockage $inst $macro_halo
    set right [expr {$middle + $gap + [$master getWidth]}]
  }

  # Rows stop a halo short of the counter macros, or their Metal1 rails end
  # 0.06 um from the macros' own Metal1 (M1.b). The partitions are placed
  # after that cut, and their rows are cut at their edges only, so that the
  # gaps and channels keep theirs.
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

  set height [ord::dbu_to_microns [[partition_master] getHeight]]
  set x [expr {$core_margin_x + $side_channel}]
  set y [expr {$core_margin_y + $south_channel + 3 * ($height + $partition_gap)}]
  foreach inst $partitions {
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y - $height - $partition_gap}]
  }
  cut_rows -halo_width_x 0 -halo_width_y 0

  # A partition's pins are reached only from outside its edges, so no cell
  # stands in a band round it, where a via stack to the clock layers on a
  # pin's track would block the pin.
  set band [ord::microns_to_dbu $partition_band]
  foreach inst $partitions {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $band}]
    set x1 [expr {[$box xMax] + $band}]
    odb::dbBlockage_create $block $x0 [$box yMin] [$box xMin] [$box yMax]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] $x1 [$box yMax]
    odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $band}] $x1 [$box yMin]
    odb::dbBlockage_create $block $x0 [$box yMax] $x1 [expr {[$box yMax] + $band}]
  }
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# rows under a macro and its halo are cut, so no cell lands there
proc halo_blockage {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  set core [$block getCoreArea]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]]
  return $blockage
}

# odu pins at mid-height on the west edge, sys_clk, sys_rst_n and xc_fp at
# mid-height on the east edge, each channel's xc_data and xc_j1 bits beside
# its partition, AHB on the north edge, test and scan on the south edge
proc place_block_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
  spread_pins [ports_matching odu_*] west [expr {$middle - 120}] [expr {$middle + 120}]
  spread_pins [ports_matching sys_clk sys_rst_n xc_fp] east [expr {$middle - 10}] [expr {$middle + 10}]

  foreach inst [insts_of_master dmap_channel] {
    regexp {(\d+)$} [$inst getName] -> channel
    set names {}
    for {set i 0} {$i < 3} {incr i} {
      set lane [expr {4 * $i + $channel}]
      for {set bit 7} {$bit >= 0} {incr bit -1} {
        lappend names "xc_data\[[expr {88 - 8 * $lane + $bit}]\]"
      }
      lappend names "xc_j1\[[expr {11 - $lane}]\]"
    }
    if {$channel == 0} {
      lappend names xc_j0
    }
    set box [$inst getBBox]
    spread_pins $names east [expr {[ord::dbu_to_microns [$box yMin]] + 40}] [expr {[ord::dbu_to_microns [$box yMax]] - 40}]
  }

  set width [ord::dbu_to_microns [$die xMax]]
  spread_pins [ports_matching ahb_*] north [expr {$width * 0.2}] [expr {$width * 0.8}]
  place_south_pins

  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins without an edge: $unplaced"
  }
  place_pin_repeaters
}

# The south edge carries the test ports. Those of the lowest partition lie
# right under its pins. The upper partitions' ports reach them through a
# side channel, so each lies at the end of the edge nearer its pin, and the
# ends also take the top's own chains, odu_clk's at the west end beside its
# registers and the others at the east end.
proc place_south_pins {} {
  global core_margin_x
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set partitions [lsort -command compare_bottom [insts_of_master dmap_channel]]
  set lowest [lindex $partitions 0]
  set middle [expr {([[$lowest getBBox] xMin] + [[$lowest getBBox] xMax]) / 2}]
  set ends {west {} east {}}
  set under {}
  foreach name [ports_matching test_mode scan_en scan_in* scan_out*] {
    set bterm [$block findBTerm $name]
    set targets [lmap iterm [[$bterm getNet] getITerms] {
      expr {[[$iterm getInst] getMaster] eq [partition_master] && [$iterm getInst] eq $lowest ? $iterm : [continue]}}]
    if {[llength $targets] > 0} {
      lappend under $name [lindex [pin_xy [lindex $targets 0]] 0]
      continue
    }
    set pins [lmap iterm [[$bterm getNet] getITerms] {
      expr {[[$iterm getInst] getMaster] eq [partition_master] ? $iterm : [continue]}}]
    if {[llength $pins] > 0} {
      set side [expr {[lindex [pin_xy [lindex $pins 0]] 0] < $middle ? "west" : "east"}]
    } elseif {[regexp {\[16\]$} $name]} {
      set side west
    } else {
      set side east
    }
    dict lappend ends $side $name
  }
  set column_west [ord::dbu_to_microns [[$lowest getBBox] xMin]]
  set column_east [ord::dbu_to_microns [[$lowest getBBox] xMax]]
  set width [ord::dbu_to_microns [$die xMax]]
  spread_pins [dict get $ends west] south $core_margin_x $column_west
  spread_pins [dict get $ends east] south $column_east [expr {$width - $core_margin_x}]
  foreach {name x} $under {
    set along [expr {round([ord::dbu_to_microns $x] / 0.48) * 0.48}]
    place_pin -pin_name $name -layer Metal2 -location [list $along 0] -pin_size {0.2 1.0} \
      -force_to_die_boundary -placed_status
  }
}

proc compare_bottom {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

# Each pin on the south edge of an upper partition that leads to a south
# port gets a repeater fixed in the nearer side channel, level with the gap
# under the partition, and one level with the south channel. Every piece of
# the net then runs straight along a channel, so placement and repair keep
# its buffers out of the partitions' way. The repeaters are the largest
# buffer, whose gate alone carries the channel's long runs within the
# antenna rule.
proc place_pin_repeaters {} {
  global core_margin_y south_channel partition_gap
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partitions [lsort -command compare_bottom [insts_of_master dmap_channel]]
  set column [[lindex $partitions 0] getBBox]
  set side(west) [expr {([$core xMin] + [$column xMin]) / 2}]
  set side(east) [expr {([$column xMax] + [$core xMax]) / 2}]
  set middle [expr {([$column xMin] + [$column xMax]) / 2}]
  set south_y [ord::microns_to_dbu [expr {$core_margin_y + $south_channel / 2}]]
  set count 0
  foreach partition [lrange $partitions 1 end] {
    set box [$partition getBBox]
    set gap_y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$partition_gap / 2}]]}]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getBBox] yMin] > [$box yMin]} {
        continue
      }
      set ports [lmap bterm [$net getBTerms] {expr {[edge_of $bterm] eq "south" ? $bterm : [continue]}}]
      if {[llength $ports] == 0} {
        continue
      }
      set x [expr {[lindex [pin_xy $iterm] 0] < $middle ? $side(west) : $side(east)}]
      set load {}
      if {[$iterm isInputSignal]} {
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
          if {[sta::sta_to_db_pin $pin] eq $iterm} {
            set load [list -load_pins [list [get_full_name $pin]]]
          }
        }
      }

      # the repeater nearer the port goes in first
      foreach level [list $south_y $gap_y] {
        set name partition_repeater$count
        insert_buffer -buffer_cell sg13g2_buf_16 -net [[$iterm getNet] getName] {*}$load \
          -buffer_name $name -net_name ${name}_net
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getInst] ne $partition} {
            fix_on_row [$other getInst] $x $level
          }
        }
        incr count
      }
    }
  }
  puts "partition pin repeaters: $count"
}

proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  return other
}

# A fixed cell on the free sites nearest to a point, within 40 um of it
# along its row, or else on the rows above and below
proc fix_on_row {inst x y} {
  global kit
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu $kit(site_width)]
  set width [[$inst getMaster] getWidth]
  set step [expr {$width + $site}]
  set reach [ord::microns_to_dbu 40]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    expr {[$box xMin] <= $x && $x < [$box xMax] ? [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row] : [continue]}}]]
  foreach entry [lrange $rows 0 5] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    for {set offset 0} {$offset <= $reach} {incr offset $step} {
      foreach candidate [list [expr {$x + $offset}] [expr {$x - $offset}]] {
        set candidate [expr {[$box xMin] + (($candidate - [$box xMin]) / $site) * $site}]
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]
            || [site_taken $candidate [$box yMin] $width]} {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for [$inst getName]"
}

proc site_taken {x y width} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x + $width && $x < [$box xMax]} {
      return 1
    }
  }
  return 0
}
