set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_root sg13g2_buf_16

# clock pins on a port's net
proc clock_sinks {clock} {
  return [lmap iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc partition_master_or_null {} {
  global partition_masters
  foreach name $partition_masters {
    return [[ord::get_db] findMaster $name]
  }
  return NULL
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks sorted west to east and cut into groups of equal count
proc split_by_x {sinks count} {
  set keyed [lmap iterm $sinks {list [lindex [iterm_xy $iterm] 0] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * [llength $sorted] / $count}]
    set to [expr {($index + 1) * [llength $sorted] / $count - 1}]
    lappend groups [lrange $sorted $from $to]
  }
  return $groups
}

# Gates that drive more than 64 registers go on the first tap, since their
# trees are deeper, and the rest are shared among the other taps.
proc split_by_fanout {gates count} {
  set large {}
  set small {}
  foreach iterm $gates {
    if {[llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]] > 65} {
      lappend large $iterm
    } else {
      lappend small $iterm
    }
  }
  return [list $large {*}[split_by_x $small [expr {$count - 1}]]]
}

proc mean_x {iterms} {
  set sum 0
  foreach iterm $iterms {
    incr sum [lindex [iterm_xy $iterm] 0]
  }
  return [expr {$sum / max([llength $iterms], 1)}]
}

proc place_clock_buffer {name master_name net_in x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType NETLIST
  [$inst findITerm A] connect $net_in
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  return $inst
}

# A root buffer beside the clock pin drives a trunk to the spine's driver,
# which drives one tap at each point. Returns the taps.
proc build_trunk {clock driver_xy points} {
  set block [ord::get_db_block]
  global tree_root
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set root [place_clock_buffer ${clock}_root $tree_root $net [$pin xMin] [$pin yMin]]
  set trunk [[$root findITerm X] getNet]
  set driver [place_clock_buffer ${clock}_spine $tree_root $trunk {*}$driver_xy]
  set spine [[$driver findITerm X] getNet]
  set taps {}
  set index 0
  foreach point $points {
    lappend taps [place_clock_buffer ${clock}_tap$index $tree_root $spine {*}$point]
    incr index
  }
  return $taps
}

proc hang_sinks {tap iterms} {
  set net [[$tap findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# The taps' nets, and the nets behind the clock gates under them, which
# get a tree only when they are named.
proc tap_nets {taps} {
  set nets {}
  foreach tap $taps {
    set net [[$tap findITerm X] getNet]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      }
    }
  }
  return $nets
}

# The leaf trees under the taps, one below the kit's fanout limit of 8 so
# that a leaf can take a macro clock pin. Macros are sinks like registers
# (no insertion delay), so that they are clocked with the registers beside
# them.
proc build_leaf_trees {nets} {
  global tree_buffers tree_root
  clock_tree_synthesis -clk_nets [join $nets " "] -buf_list $tree_buffers -root_buf $tree_root \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -no_insertion_delay -apply_ndr none
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    return 1
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# clock nets from an instance's output down to the leaves
proc tree_nets {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set net [$output getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
      lappend nets {*}[tree_nets [$iterm getInst]]
    }
  }
  return $nets
}

# The tree builder joins a macro clock pin to whichever level of its tree
# passes nearest, which can leave it early and with a slow edge. Each macro
# pin moves to the nearest leaf net of its own tap that has room.
proc hang_macro_pins {taps} {
  foreach tap $taps {
    set leaves {}
    set macros {}
    foreach net [tree_nets $tap] {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set inner [lmap iterm $loads {expr {[is_tree_cell [$iterm getInst]] && [llength [tree_nets [$iterm getInst]]] > 0 ? $iterm : [continue]}}]
      foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [llength $inner] > 0} {
          lappend macros $iterm
        }
      }
      if {[llength $inner] == 0 && [llength $loads] < 8} {
        lappend leaves $net
      }
    }
    foreach iterm $macros {
      lassign [iterm_xy $iterm] x y
      set best ""
      foreach net $leaves {
        lassign [iterm_xy [$net getFirstOutput]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $net]
        }
      }
      if {$best eq ""} {
        error "no leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set net [lindex $best 1]
      $iterm disconnect
      $iterm connect $net
      set leaves [lsearch -all -inline -not -exact $leaves $net]
      puts [format "macro pin %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [ord::dbu_to_microns [lindex $best 0]]]
    }
  }
}

# Clock arrivals in ns at the slow corner at the leaves under an instance,
# and for a partition pin the latency that the level reads from the
# partition's timing model (the middle of its clock tree paths at the top).
proc leaf_arrivals {inst} {
  set arrivals {}
  foreach net [tree_nets $inst] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[is_tree_cell [$iterm getInst]] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"
          && [[$iterm getInst] getMaster] eq [partition_master_or_null]} {
        set arrival [expr {$arrival + [partition_insertion [[$iterm getMTerm] getName]]}]
      }
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc partition_insertion {pin} {
  global partition_insertion
  return $partition_insertion($pin)
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

# The taps' trees differ in depth and spread, so the early ones are
# delayed to the latest mean. Each round puts the longest stage that the
# shortfall still covers ahead of each short tap and times the trees again.
# The delays are the stages' own at the slow corner into a tap's input.
set delay_stages {
  sg13g2_dlygate4sd3_1 0.66
  sg13g2_dlygate4sd2_1 0.36
  sg13g2_dlygate4sd1_1 0.28
  sg13g2_buf_2 0.19
  sg13g2_buf_1 0.08
}

# The stage in front of a tap sits on a clock trunk, whose wire the router
# may join to that stage's gate on Metal4 alone, without the trunk diode
# beside it: the diode then joins only on Metal5. A delay cell's gate
# (0.11 um2) takes 22 um2 of such wire; the closure run's antenna reports
# read 26 um2 at the partition and 123 um2 at the top. So the first stage
# in front of a tap is this buffer, whose gate (1.45 um2) takes 290 um2, and
# the delay cells of later rounds go behind it.
set trunk_front_stage sg13g2_buf_16

proc balance_taps {taps {tolerance 0.08} {rounds 12}} {
  global delay_stages tree_buffers trunk_front_stage
  set fronted {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [lmap tap $taps {mean [leaf_arrivals $tap]}]
    set latest [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    puts [format "taps round %d: mean latency %.3f to %.3f ns" $round $earliest $latest]
    set moved 0
    foreach tap $taps tap_mean $means {
      set stage ""
      foreach {master delay} $delay_stages {
        if {$delay <= $latest - $tap_mean - $tolerance / 2} {
          set stage $master
          break
        }
      }
      if {$stage eq "" || $latest - $tap_mean < $tolerance} {
        continue
      }
      set name [$tap getName]_delay$round
      if {$tap ni $fronted} {
        set stage $trunk_front_stage
        set name [$tap getName]_front
        lappend fronted $tap
      }
      set box [$tap getBBox]
      insert_buffer -buffer_cell $stage -net [[[$tap findITerm A] getNet] getName] \
        -load_pins [list [$tap getName]/A] -buffer_name $name -net_name ${name}_out \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      [[$tap findITerm A] getNet] setSigType CLOCK
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }

  # last, each tap takes the size that brings its mean nearest the latest
  foreach tap $taps {
    set best ""
    foreach master [lreverse $tree_buffers] {
      $tap swapMaster [[ord::get_db] findMaster $master]
      set means [lmap other $taps {mean [leaf_arrivals $other]}]
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      if {$best eq "" || $spread < [lindex $best 0] - 0.005} {
        set best [list $spread $master]
      }
    }
    $tap swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  }
  estimate_parasitics -placement
  set means [lmap tap $taps {mean [leaf_arrivals $tap]}]
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  puts [format "taps sized: mean latency %.3f to %.3f ns" $earliest $latest]
  return [expr {$latest - $earliest}]
}

# double width and spacing on every clock net above the leaves, which the
# global router keeps to Metal4 and Metal5
proc apply_clock_rule {} {
  global rules kit
  set block [ord::get_db_block]

  # the clock ports' nets are marked as clock nets only by the global router
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL"} {
        [$bterm getNet] setSigType CLOCK
      }
    }
  }
  if {[$block findNonDefaultRule $rules(clock_ndr)] eq "NULL"} {
    create_ndr -name $rules(clock_ndr) -width $rules(clock_width) -spacing $rules(clock_spacing)
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $kit(diode)} {
        if {![is_tree_cell [$iterm getInst]] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
          set trunk 0
          break
        }
      }
    }
    if {$trunk} {
      assign_ndr -ndr $rules(clock_ndr) -net [$net getName]
      incr count
    }
  }
  puts "clock rule $rules(clock_ndr) on $count nets above the leaves"
}

# insertion and spread of each clock over its registers and macro pins,
# from the tree under its root buffer
proc report_trees {file} {
  set report [open $file w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set root [[ord::get_db_block] findInst ${name}_root]
    if {$root eq "NULL"} {
      continue
    }
    set arrivals [leaf_arrivals $root]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%-8s sinks %5d  insertion %.3f to %.3f ns, mean %.3f, spread %.3f" \
      $name [llength $arrivals] $low $high [mean $arrivals] [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}

# The clock rule's wire, the mean of its layers at double width: half the
# resistance of a plain wire, and its capacitance taken as a plain wire's.
proc set_clock_wire_rc {} {
  global rules
  set_wire_rc -clock -layers [dict keys $rules(clock_width)]
  set resistance [expr {[est::wire_clk_resistance [sta::cmd_scene]] * 1e-9 / 2}]
  set capacitance [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e6}]
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  puts [format "clock wires: %.3g kohm/um, %.3g pF/um" $resistance $capacitance]
}

# A tap's sinks split over buffers of their own beside it, so that the
# branches can be balanced against each other: a partition's clock pin
# alone, the registers and the clock gates. Returns the branches.
proc build_branches {tap groups} {
  global tree_root
  set net [[$tap findITerm X] getNet]
  set box [$tap getBBox]
  set branches {}
  set index 0
  foreach group $groups {
    if {[llength $group] == 0} {
      continue
    }
    set branch [place_clock_buffer [$tap getName]_branch$index $tree_root $net [$box xMin] [$box yMin]]
    hang_sinks $branch $group
    lappend branches $branch
    incr index
  }
  return $branches
}

# The tree builder can leave a level of its tree driving 16 buffers, past
# the kit's fanout limit of 8, which antenna diodes do not count against.
# Such a net's other loads are cut by x into groups of 8 or fewer, and each
# group but the first gets a copy of the driver on the same input net, so
# that no load changes level.
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal]
      && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" ? $iterm : [continue]}}]
    if {$driver eq "NULL" || [llength $loads] <= 8 || ![is_tree_cell [$driver getInst]]} {
      continue
    }
    set source [$driver getInst]
    set input [[$source findITerm A] getNet]
    set groups [split_by_x $loads [expr {([llength $loads] + 7) / 8}]]
    set index 0
    foreach group [lrange $groups 1 end] {
      set x [expr {round([mean [lmap iterm $group {lindex [iterm_xy $iterm] 0}]])}]
      set y [expr {round([mean [lmap iterm $group {lindex [iterm_xy $iterm] 1}]])}]
      set copy [place_clock_buffer [$source getName]_split[incr index] \
        [[$source getMaster] getName] $input $x $y]
      hang_sinks $copy $group
    }
    incr split
  }
  puts "clock nets split under the fanout limit: $split"
  return $split
}

# The legaliser can push a leaf buffer far from its registers where the
# rows near them are full, and its edge then arrives slow. A leaf buffer
# more than limit um from the middle of its loads is put back there and
# legalised again with every other cell held, so that it takes the nearest
# free site.
proc pull_leaf_buffers {limit} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set moved {}
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set leaves [lmap iterm $loads {
      expr {[is_tree_cell [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm}}]
    if {[llength $loads] == 0 || [llength $leaves] < [llength $loads]} {
      continue
    }
    set xs [lmap iterm $loads {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $loads {lindex [iterm_xy $iterm] 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > $limit} {
      lappend moved [list $inst $x $y [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
    }
  }
  if {[llength $moved] == 0} {
    puts "leaf buffers: none over [ord::dbu_to_microns $limit] um from their loads"
    return 0
  }
  set held [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  foreach entry $moved {
    lassign $entry inst x y distance
    puts [format "leaf buffer %s %.1f um from its loads, put back" [$inst getName] [ord::dbu_to_microns $distance]]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [llength $moved]
}

# Trunk nets are routed alone, before the antenna repair sees any wire, and
# the repair later leaves them alone, so every gate on a trunk net gets a
# diode abutting it here. A delay cell of the balancing has a gate of only
# 0.11 um2, which a few hundred microns of Metal4 already break. The diode
# must stand within a row of its gate, or the wire between them leaves the
# trunk's layers outside the reach of either pin.
proc protect_trunk_loads {} {
  global kit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $kit(diode)]
  set diodes {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set diode [odb::dbInst_create $block $master trunk_diode_[llength $diodes]]
      $diode setLocation [$box xMax] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
    }
  }
  global_connect
  if {[llength $diodes] > 0} {
    legalise_only $diodes
  }
  puts "trunk loads: [llength $diodes] diodes"
  return [llength $diodes]
}

# Legalises the given cells alone, every other placed cell held, so that
# each takes the nearest free site that keeps the padding of its neighbours
# and no other cell or wire moves.
proc legalise_only {insts} {
  set block [ord::get_db_block]
  set held [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts ? $inst : [continue]}}]
  foreach inst $held {
    $inst setPlacementStatus FIRM
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
