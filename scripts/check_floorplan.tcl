# openroad -no_init -exit scripts/check_floorplan.tcl, from the project's root,
# with BLOCK, STAGE (floorplan, gplace, place or a later stage), ODB and RULES set
source flow/lib/kit.tcl
set level $env(BLOCK)
set stage $env(STAGE)
set stages {floorplan gplace place cts grt route final}
if {$stage ni $stages} {
  error "unknown stage $stage"
}
set placed [expr {[lsearch $stages $stage] >= [lsearch $stages place]}]
source flow/$level/setup.tcl
source $env(RULES)
read_db $env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set passed 0
set failed 0

# A check passes only when its body runs to the end and finds nothing: an
# error inside it counts as a failure.
proc check {name body} {
  global passed failed
  if {[catch {uplevel 1 $body} problems]} {
    set problems [list "could not run: $problems"]
  }
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    incr failed
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc on_step {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

proc macros {} {
  global block
  return [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

proc std_cells {} {
  global block
  return [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
}

# buffers of design repair and delay cells of hold repair
proc repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box {margin 0}} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# edge of the die that a pin lies on
proc pin_edge {bterm} {
  global block
  set die [$block getDieArea]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# highest routing level of a routed wire, its vias' metal included
proc wire_top_level {wire} {
  set highest 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layers [lmap box [$via getBoxes] {$box getTechLayer}]
    } else {
      set layers [list [$decoder getLayer]]
    }
    foreach layer $layers {
      if {$layer ne "NULL"} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
  return $highest
}

proc pin_centre_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc level_macro_rules {} {
  global level block targets
  set problems {}
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $targets(grid_step)]
  if {$level eq "dmap_channel"} {
    foreach inst [macros] {
      set box [$inst getBBox]
      if {[$core yMax] - [$box yMax] > $step} {
        lappend problems "[$inst getName] is not at the north edge"
      }
    }
    set even [lsearch -inline -glob [lmap inst [macros] {$inst getName}] *even*]
    set odd [lsearch -inline -glob [lmap inst [macros] {$inst getName}] *odd*]
    if {$even eq "" || $odd eq ""} {
      lappend problems "no even and odd store"
    } elseif {[[[$block findInst $even] getBBox] xMin] > [[[$block findInst $odd] getBBox] xMin]} {
      lappend problems "the even store is not west of the odd store"
    }
  } else {
    set partitions [lsort [lmap inst [macros] {expr {[[$inst getMaster] getName] eq "dmap_channel" ? [$inst getName] : [continue]}}]]
    set previous ""
    foreach name $partitions {
      set box [[$block findInst $name] getBBox]
      if {[$box xMin] % $step || [$box yMin] % $step} {
        lappend problems "$name is not on the [set targets(grid_step)] um grid"
      }
      set west [um [expr {[$box xMin] - [$core xMin]}]]
      set east [um [expr {[$core xMax] - [$box xMax]}]]
      if {$west > $targets(channel_width) || $east > $targets(channel_width)} {
        lappend problems "$name leaves channels of $west and $east um"
      }
      if {$previous ne ""} {
        set above [[$block findInst $previous] getBBox]
        if {[$above xMin] != [$box xMin]} {
          lappend problems "$name is not in the column"
        }
        set gap [um [expr {[$above yMin] - [$box yMax]}]]
        if {abs($gap - $targets(partition_gap)) > 0.001} {
          lappend problems "$name is $gap um below $previous"
        }
      }
      set previous $name
    }
    foreach inst [macros] {
      if {[string match RM_* [[$inst getMaster] getName]] && [[$inst getBBox] yMin] < [[[$block findInst [lindex $partitions 0]] getBBox] yMax]} {
        lappend problems "[$inst getName] is not in the north band"
      }
    }
  }
  return $problems
}

# the part of a row inside a halo is covered by a placement blockage
proc covered {row halo blockages} {
  lassign $row x0 y0 x1 y1
  lassign $halo hx0 hy0 hx1 hy1
  set part [list [expr {max($x0, $hx0)}] [expr {max($y0, $hy0)}] [expr {min($x1, $hx1)}] [expr {min($y1, $hy1)}]]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    lassign $part px0 py0 px1 py1
    if {$bx0 <= $px0 && $by0 <= $py0 && $bx1 >= $px1 && $by1 >= $py1} {
      return 1
    }
  }
  return 0
}

# scan flop on a net, through any repeater that repair put in
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SCD"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      set found [scan_load [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_port {net name} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} {
      if {[reaches_port [[[$iterm getInst] findITerm X] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

# the net that a chain of repeaters starts from
proc buffer_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [repeater [$iterm getInst]]} {
      return [buffer_root [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}

# clock port at the root of a flop's clock, through buffers and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return none
}

# A synchroniser's first stage: its name says sync, and its Q drives the D
# pin of one flop of its own clock and nothing else but scan paths.
proc first_sync_stage {inst} {
  if {![string match -nocase *sync* [$inst getName]]} {
    return 0
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return 0
  }
  return [expr {[clock_root [[lindex $loads 0] getInst]] eq [clock_root $inst]}]
}

# the specification's floorplan targets
set targets(grid_step) 15.12
set targets(halo) 40.0
switch $level {
  dmap_channel {
    set targets(aspect) {1.5 2.0}
    set targets(utilisation) {51.0 53.0}
    set targets(macros) {RM_IHPSG13_2P_1024x32_c2_bm_bist 2}
    set targets(sides) {
      west {odu_clk odu_rst_n rx_data* rx_valid}
      east {sys_clk sys_rst_n tx_* cfg_* sts_* evt_*}
      south {test_mode scan_en scan_in* scan_out*}
    }
    set targets(chains) {0 odu_clk 1 odu_clk 2 sys_clk 3 sys_clk}
  }
  dmap_top {
    set targets(macros) {RM_IHPSG13_1P_256x32_c2_bm_bist 2 dmap_channel 4}
    set targets(sides) {
      west {odu_*}
      east {sys_clk sys_rst_n xc_*}
      north {ahb_*}
      south {test_mode scan_en scan_in* scan_out*}
    }
    set targets(chains) {16 odu_clk 17 sys_clk 18 ahb_clk}
    set targets(channel_width) 100.0
    set targets(partition_gap) 45.36
  }
  default {
    error "no floorplan targets for $level"
  }
}

check outline {
  set problems {}
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend problems "die origin is not at 0 0"
  }
  foreach {name value} [list width $width height $height] {
    if {![on_step $value $targets(grid_step)]} {
      lappend problems "die $name $value um is not a multiple of $targets(grid_step) um"
    }
  }
  if {[info exists targets(aspect)]} {
    lassign $targets(aspect) low high
    set aspect [expr {$width / $height}]
    if {$aspect < $low || $aspect > $high} {
      lappend problems [format "aspect %.3f outside %s to %s" $aspect $low $high]
    }
  }
  set problems
}

if {$stage eq "floorplan" && [info exists targets(utilisation)]} {
  check utilisation {
    set problems {}
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {![$master isBlock] && [string match sg13g2_df* [$master getName]]} {
        lappend problems "[$inst getName] is not a scan flop"
      }
    }
    set core [$block getCoreArea]
    set utilisation [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
    lassign $targets(utilisation) low high
    if {$utilisation < $low || $utilisation > $high} {
      lappend problems [format "utilisation %.2f%% outside %s to %s%%" $utilisation $low $high]
    }
    set problems
  }
}

check macros {
  set problems {}
  set core [$block getCoreArea]
  set found {}
  foreach inst [macros] {
    dict incr found [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      lappend problems "[$inst getName] is at [$inst getOrient], not R0"
    }
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    foreach other [macros] {
      if {$other ne $inst && [overlap [box_list $box] [box_list [$other getBBox]]]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  foreach {master count} $targets(macros) {
    if {![dict exists $found $master] || [dict get $found $master] != $count} {
      lappend problems "expected $count of $master"
    }
  }
  set problems [concat $problems [level_macro_rules]]
}

check halos {
  set problems {}
  set margin [ord::microns_to_dbu $targets(halo)]
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [box_list [$blockage getBBox]]
  }
  foreach inst [macros] {
    if {![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    set halo [box_list [$inst getBBox] $margin]
    foreach row [$block getRows] {
      set box [box_list [$row getBBox]]
      if {[overlap $box $halo] && ![covered $box $halo $blocked]} {
        lappend problems "row [$row getName] enters the halo of [$inst getName]"
      }
    }
    # global placement is not legal yet, so cells count from detailed placement on
    foreach cell [expr {$placed ? [std_cells] : {}}] {
      if {[$cell isPlaced] && [overlap [box_list [$cell getBBox]] $halo]} {
        lappend problems "[$cell getName] lies in the halo of [$inst getName]"
      }
    }
  }
  set problems
}

check pins {
  set problems {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {side patterns} $targets(sides) {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set expected $side
          break
        }
      }
      if {$expected ne ""} {
        break
      }
    }
    set edge [pin_edge $bterm]
    if {$expected eq ""} {
      lappend problems "$name has no side in the floorplan"
    } elseif {$edge ne $expected} {
      lappend problems "$name is on the $edge edge, not the $expected edge"
    }
  }
  if {$level eq "dmap_top"} {
    set height [um [[$block getDieArea] dy]]
    foreach name [concat [lmap b [$block getBTerms] {expr {[string match odu_* [$b getName]] ? [$b getName] : [continue]}}] sys_clk xc_fp] {
      set y [pin_centre_y [$block findBTerm $name]]
      if {abs($y - $height / 2) > 0.1 * $height} {
        lappend problems "$name at $y um is not at mid-height"
      }
    }
    foreach inst [macros] {
      if {![regexp {^u_channel(\d)$} [$inst getName] -> channel]} {
        continue
      }
      set box [$inst getBBox]
      for {set i 0} {$i < 3} {incr i} {
        set lane [expr {4 * $i + $channel}]
        set names [list "xc_j1\[[expr {11 - $lane}]\]"]
        for {set bit 0} {$bit < 8} {incr bit} {
          lappend names "xc_data\[[expr {88 - 8 * $lane + $bit}]\]"
        }
        foreach name $names {
          set y [pin_centre_y [$block findBTerm $name]]
          if {$y < [um [$box yMin]] || $y > [um [$box yMax]]} {
            lappend problems "$name is not beside u_channel$channel"
          }
        }
      }
    }
  }
  set problems
}

check tracks {
  set problems {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    set grid [$block findTrackGrid $layer]
    if {$name eq "TopMetal2"} {
      if {$grid ne "NULL"} {
        lappend problems "TopMetal2 has tracks"
      }
      continue
    }
    if {$grid eq "NULL"} {
      lappend problems "$name has no tracks"
      continue
    }
    set pitch [$layer getPitch]
    set offset [expr {$name eq "TopMetal1" ? [$layer getOffset] : 0}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set count [$grid getNumGridPatternsY]
      set pattern [expr {$count > 0 ? [$grid getGridPatternY 0] : {}}]
    } else {
      set count [$grid getNumGridPatternsX]
      set pattern [expr {$count > 0 ? [$grid getGridPatternX 0] : {}}]
    }
    if {$count != 1} {
      lappend problems "$name has $count track patterns in its direction"
      continue
    }
    lassign $pattern origin lines step
    if {$step != $pitch || ($origin - $offset) % $pitch != 0} {
      lappend problems "$name tracks at [um $origin] + [um $step] um, not [um $offset] + [um $pitch] um"
    }
  }
  set metal5 [$block findTrackGrid [$tech findLayer Metal5]]
  if {$metal5 ne "NULL"} {
    lassign [$metal5 getGridPatternY 0] origin lines step
    if {[um $step] != $rules(reserved_pitch) || $origin % $step != 0} {
      lappend problems "Metal5 tracks do not count the reserved pitch from 0"
    }
  }
  set problems
}

check routing {
  set problems {}
  if {$min_routing_layer ne "Metal2" || $max_routing_layer ne "Metal5"} {
    lappend problems "signal routing set to $min_routing_layer to $max_routing_layer, not Metal2 to Metal5"
  }
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_top_level $wire] > $top_level} {
      lappend problems "signal net [$net getName] is routed above Metal5"
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          lappend problems "[$net getName] has a shape on TopMetal2"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$layer ne "TopMetal1"} {
            lappend problems "supply pin [$bterm getName] on $layer"
          }
        } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend problems "pin [$bterm getName] on $layer"
        }
      }
    }
  }
  set problems
}

if {$stage ne "floorplan"} {
  check reserved_tracks {
    set problems {}
    set layer [$tech findLayer $rules(reserved_layer)]
    set period [ord::microns_to_dbu $rules(reserved_period)]
    set half [ord::microns_to_dbu [expr {$rules(reserved_wire_width) / 2}]]
    set keepout [ord::microns_to_dbu $rules(reserved_keepout)]
    set offset [ord::microns_to_dbu $rules(reserved_offset)]
    set die [$block getDieArea]
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict set covered [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $offset) / $period)}] 1
      }
    }
    for {set y 0} {$y + $offset <= [$die yMax]} {incr y $period} {
      if {![dict exists $covered [expr {$y / $period}]]} {
        lappend problems "reserved track at [um $y] um has no obstruction"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set shapes {}
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
              set via [$sbox getTechVia]
            }
            set centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [expr {$centre + [$box yMin]}] [expr {$centre + [$box yMax]}]]
              }
            }
          } elseif {[$sbox getTechLayer] eq $layer} {
            lappend shapes [list [$sbox yMin] [$sbox yMax]]
          }
          foreach shape $shapes {
            lassign $shape low high
            set index [expr {int(floor(double($low - $keepout - $offset) / $period)) + 1}]
            set track [expr {$offset + $index * $period}]
            if {$track - $keepout < $high} {
              lappend problems "[$net getName] shape [um $low] to [um $high] reaches the track at [um $track]"
            }
          }
        }
      }
    }
    set problems
  }

  check chains {
    set problems {}
    set on_chain {}
    set lengths {}
    foreach {bit clock} $targets(chains) {
      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set scan_out [$block findBTerm "scan_out\[$bit\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend problems "no scan ports for chain $bit"
        continue
      }
      set net [$scan_in getNet]
      set last ""
      set length 0
      while {1} {
        set next [scan_load $net]
        if {$next eq ""} {
          break
        }
        if {[dict exists $on_chain $next]} {
          lappend problems "chain $bit meets [$next getName] a second time"
          break
        }
        dict set on_chain $next $bit
        incr length
        set root [clock_root $next]
        if {$root ne $clock} {
          lappend problems "chain $bit, $clock: [$next getName] is clocked by $root"
        }
        set last $next
        set net [[$next findITerm Q] getNet]
      }
      if {![reaches_port $net "scan_out\[$bit\]"]} {
        lappend problems "chain $bit does not end at scan_out\[$bit\]"
      }
      if {$last ne "" && [first_sync_stage $last]} {
        lappend problems "chain $bit ends on the synchroniser first stage [$last getName]"
      }
      dict lappend lengths $clock $length
    }
    set enable [[$block findBTerm scan_en] getNet]
    foreach inst [std_cells] {
      if {[$inst findITerm SCD] eq "NULL"} {
        continue
      }
      if {![dict exists $on_chain $inst]} {
        lappend problems "[$inst getName] is on no chain"
      }
      set sce [[$inst findITerm SCE] getNet]
      if {$sce eq "NULL" || [buffer_root $sce] ne $enable} {
        lappend problems "[$inst getName] SCE is not on scan_en"
      }
    }
    dict for {clock counts} $lengths {
      set low [tcl::mathfunc::min {*}$counts]
      set high [tcl::mathfunc::max {*}$counts]
      if {$high > 1.1 * $low + 2} {
        lappend problems "$clock chains are unbalanced: $counts"
      }
    }
    puts "chains: $lengths"
    set problems
  }
}

if {$placed} {
  check padding {
    set problems {}
    set site [ord::microns_to_dbu $kit(site_width)]
    set rows {}
    # fill cells take no site
    foreach inst [std_cells] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
      }
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y cells} $rows {
      set cells [lsort -integer -index 0 $cells]
      for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        if {[[$inst getMaster] getName] ni $rules(padded_masters)} {
          continue
        }
        if {$index > 0 && [lindex $cells $index-1 1] > $x0 - $site} {
          lappend problems "[$inst getName] has no free site on its west side"
        }
        if {$index < [llength $cells] - 1 && [lindex $cells $index+1 0] < $x1 + $site} {
          lappend problems "[$inst getName] has no free site on its east side"
        }
      }
    }
    set problems
  }
}

puts "$level $stage"
puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
