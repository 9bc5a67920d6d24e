source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl
source flow/lib/guides.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco_edit.tcl

# The stage runs twice. The plan pass makes every edit and writes the names
# of the nets that they touch. The route pass takes those nets' wires away
# before the incremental global route starts, since that route counts every
# wire it finds as a blockage, then makes the same edits, which the route
# follows, and routes the changed nets. The route skips a net whose pins
# stand where they stood when it started, so the edits cannot be read back
# from the plan's database.
set pass $env(ECO_PASS)
set start_prefix $env(START_PREFIX)
load_design $env(START_ODB)
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
# The new nets may also take TopMetal1, which the specification allows for
# signals. The partitions block Metal1 to Metal5, so every upright wire of
# the release 1.3 top runs in the side channels, and the east channel,
# where the register block lies, has no tracks left for the new cones'
# nets. TopMetal1 runs upright over the partitions between the supply
# straps.
set_routing_layers -signal $min_routing_layer-TopMetal1 \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]
set block [ord::get_db_block]

if {$pass eq "route"} {
  set file [open $build/reports/eco_touched.txt]
  set planned [split [string trim [read $file]] "\n"]
  close $file
  foreach name $planned {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
}

source $env(CONES)
read_corner_spefs $start_prefix
report_stage eco_start
set eco_report [open $build/reports/eco_changes.txt w]
remove_fillers

# names as the database keeps them, with escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}


proc signal_loads {net} {
  global kit
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $kit(diode)} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# buffers and the delay cells that the clock taps are balanced with
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells $inst [$inst getPlacementStatus]
}
set removed {}
set added {}
set touched_nets {}

# changed endpoints lose their old driver: a register's pin directly, an
# output port at the input of its port buffer
set endpoint_pins {}
set old_endpoint_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin net
  switch $kind {
    register {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        fail "endpoint $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      set driver [[$bterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [signal_loads [$driver getNet]]] <= 1} {
        set iterm [[$driver getInst] findITerm A]
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    new {
      continue
    }
    default {
      fail "endpoint kind $kind of $name is not handled"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets [$old getName]
    lappend old_endpoint_nets [$old getName]
    $iterm disconnect
  }
  lappend endpoint_pins [list $iterm $net]
  puts $eco_report "endpoint $kind $name $pin"
}

# new registers as scan flops under their RTL names
set net_of [dict create]
set new_insts {}
foreach register $eco_new_registers {
  lassign $register name master pins
  regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ scan_master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] [db_name $name]]
  if {$inst eq "NULL"} {
    fail "could not create $name"
  }
  lappend new_insts $inst
  lappend added [$inst getName]
  set q [dict get $pins Q]
  set net [odb::dbNet_create $block eco_[$inst getId]_q]
  [$inst findITerm Q] connect $net
  dict set net_of $q $net
}

# start nets: a register's, a macro's or a partition's output, or an input
# port at the output of its port buffer; a newly read port gets a buffer
set inputs_added 0
foreach start $eco_starts {
  lassign $start net kind name pin
  switch $kind {
    new {
      continue
    }
    cell {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        fail "start $name is not in the database"
      }
      set db_net [[$inst findITerm $pin] getNet]
      if {$db_net eq "NULL"} {
        fail "start $name/$pin has no net"
      }
    }
    port {
      set name $pin
      set bterm [$block findBTerm $name]
      set db_net [$bterm getNet]
      if {$db_net eq "NULL"} {
        set db_net [odb::dbNet_create $block $name]
        $bterm connect $db_net
      }
      set buffers [lmap iterm [signal_loads $db_net] {expr {[is_buffer [$iterm getInst]] ? $iterm : [continue]}}]
      if {[llength $buffers] > 0} {
        set db_net [[[lindex $buffers 0] getInst] findITerm X]
        set db_net [$db_net getNet]
      } elseif {$name ni {ahb_clk sys_clk odu_clk scan_en test_mode}} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_input_[incr inputs_added]]
        set box [$bterm getBBox]
        $buffer setLocation [$box xMin] [expr {[$box yMin] - 20000}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $db_net
        set db_net [odb::dbNet_create $block eco_input_${inputs_added}_net]
        [$buffer findITerm X] connect $db_net
        lappend new_insts $buffer
        lappend added [$buffer getName]
        puts $eco_report "port buffer [$buffer getName] on $name"
      }
    }
  }
  lappend touched_nets [$db_net getName]
  dict set net_of $net $db_net
}

# the cones' gates, under new names
set index 0
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_cell_[incr index]]
  lappend new_insts $inst
  lappend added [$inst getName]
  foreach {pin net} $pins {
    if {![dict exists $net_of $net]} {
      dict set net_of $net [odb::dbNet_create $block eco_net_[dict size $net_of]]
    }
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
}
set joined [dict create]
foreach entry $eco_joined {
  lassign $entry name pin other
  dict set joined $name $pin $other
}
foreach register $eco_new_registers {
  lassign $register name master pins
  set inst [find_inst $name]
  foreach pin {D RESET_B} {
    if {[dict exists $joined $name $pin]} {
      continue
    }
    set net [dict get $pins $pin]
    if {![dict exists $net_of $net]} {
      fail "$name/$pin: net $net has no source"
    }
    [$inst findITerm $pin] connect [dict get $net_of $net]
  }
}
foreach pair $endpoint_pins {
  lassign $pair iterm net
  $iterm connect [dict get $net_of $net]
}
puts $eco_report "registers added [llength $eco_new_registers], gates added [llength $eco_cells], port buffers added $inputs_added"

# first places: each new cell at the mean of the centres of its nets,
# repeated so that chains of new gates spread between their fixed ends
proc net_centre {net skip positions} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip} {
      continue
    }
    if {[dict exists $positions $inst]} {
      lassign [dict get $positions $inst] px py
    } elseif {[$inst isPlaced]} {
      lassign [inst_xy $inst] px py
    } else {
      continue
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# Clock, reset and scan enable reach the new registers from the nearest net
# of the existing buffer tree with a load to spare. Clock leaves are nets
# that drive register clock pins and no other buffer, and carry no trunk
# rule.
proc buffer_tree_nets {root {leaves_only 0}} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set buffers 0
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm [expr {[is_tree_buffer $inst] ? "X" : "Y"}]] getNet]
        if {$output ne "NULL" && [is_tree_buffer $inst]} {
          lappend queue $output
          incr buffers
        }
      }
    }
    if {!$leaves_only || ($buffers == 0 && [$net getNonDefaultRule] eq "NULL")} {
      lappend nets $net
    }
  }
  return $nets
}

proc nearest_with_room {nets xy limit} {
  lassign $xy x y
  set best ""
  set best_distance ""
  foreach net $nets {
    set loads [signal_loads $net]
    if {[llength $loads] >= $limit} {
      continue
    }
    foreach iterm $loads {
      lassign [inst_xy [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

# Loads that find no net with room within reach are grouped by eight, by
# nearest neighbour, and each group gets a buffer of its own on the nearest
# net of the tree with room.
proc hang_loads {iterms tree parents reach prefix master} {
  global new_insts added touched_nets eco_report
  set block [ord::get_db_block]
  set left {}
  foreach iterm $iterms {
    lassign [nearest_with_room $tree [inst_xy [$iterm getInst]] 8] net distance
    if {$net ne "" && $distance <= $reach} {
      $iterm connect $net
      lappend touched_nets [$net getName]
    } else {
      lappend left $iterm
    }
  }
  set count 0
  while {[llength $left] > 0} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    while {[llength $group] < 8 && [llength $left] > 0} {
      lassign [inst_xy [[lindex $group end] getInst]] x y
      set best 0
      set best_distance ""
      foreach iterm $left index [lsearch -all $left *] {
        lassign [inst_xy [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lappend group [lindex $left $best]
      set left [lreplace $left $best $best]
    }
    set xs [lmap iterm $group {lindex [inst_xy [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [inst_xy [$iterm getInst]] 1}]
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[incr count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend added [$buffer getName]
    lassign [nearest_with_room $parents [list $x $y] 8] net distance
    if {$net eq ""} {
      fail "no net of the tree with room for [$buffer getName]"
    }
    [$buffer findITerm A] connect $net
    lappend touched_nets [$net getName]
    set output [odb::dbNet_create $block ${prefix}_${count}_net]
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm connect $output
    }
    puts $eco_report "buffer [$buffer getName] for [llength $group] loads on [$net getName]"
  }
}

# The ahb_clk tree's leaves: nets that drive register clock pins and no
# other buffer, and carry no trunk rule. The walk passes the delay cells that
# balance the taps, so that every tap's leaves are found (eco-1f missed
# those of three taps and hung its registers near the root).
set clock_net [[$block findBTerm ahb_clk] getNet]
set clock_leaves [lmap net [buffer_tree_nets $clock_net 1] {
  expr {[llength [lmap iterm [signal_loads $net] {expr {[[$iterm getMTerm] getName] eq "CLK" ? 1 : [continue]}}]] > 0 ? $net : [continue]}}]
# a leaf takes loads up to the cells' fanout limit (8 in the kit's Liberty)
set eco_leaf_fanout 8
set leaf_room [dict create]
set leaf_xy [dict create]
foreach net $clock_leaves {
  set xs {}
  set ys {}
  foreach iterm [signal_loads $net] {
    lassign [inst_xy [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  # leaves driven by the trees' own leaf buffers (sg13g2_buf_16)
  set driver [$net getFirstOutput]
  set strong [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_16"}]
  dict set leaf_room $net [expr {$strong ? $eco_leaf_fanout - [llength $xs] : 0}]
  dict set leaf_xy $net [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts $eco_report "ahb_clk leaves [llength $clock_leaves], room [tcl::mathop::+ {*}[dict values $leaf_room]]"

# a new register starts beside its anchor, the start of its data cone with
# the fewest loads
set positions [dict create]
foreach inst $new_insts {
  if {[$inst isPlaced]} {
    dict set positions $inst [inst_xy $inst]
  }
}
set anchored {}
foreach entry [concat [lsearch -all -inline -not -index 1 $eco_anchors new] [lsearch -all -inline -index 1 $eco_anchors new]] {
  lassign $entry name kind anchor
  set inst [find_inst $name]
  if {$kind eq "cell"} {
    set xy [inst_xy [find_inst $anchor]]
  } elseif {$kind eq "new"} {
    set xy [dict get $positions [find_inst $anchor]]
  } else {
    set port_net [[$block findBTerm $anchor] getNet]
    set buffers [lmap iterm [signal_loads $port_net] {expr {[is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}}]
    set xy [inst_xy [lindex $buffers 0]]
  }
  dict set positions $inst $xy
  lappend anchored $inst
}
set high_fanout 16
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    if {[string match eco_input_* [$inst getName]] || $inst in $anchored} {
      continue
    }
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"
          || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      set centre [net_centre $net $inst $positions]
      if {$centre eq {} || [lindex $centre 2] > $high_fanout} {
        continue
      }
      set x [expr {$x + [lindex $centre 0]}]
      set y [expr {$y + [lindex $centre 1]}]
      set weight [expr {$weight + 1.0}]
    }
    if {$weight > 0} {
      dict set positions $inst [list [expr {$x / $weight}] [expr {$y / $weight}]]
    }
  }
}

# nothing lands on a partition or memory: such a cell goes to the nearer
# side of the block
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set halo [ord::microns_to_dbu 5.0]
foreach inst $new_insts {
  if {![dict exists $positions $inst]} {
    fail "[$inst getName] has no place"
  }
  lassign [dict get $positions $inst] x y
  foreach box $blocks {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2 * $halo : [$box xMax] + 2 * $halo}]
    }
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The global placer then spreads the new cells by their nets with every
# start cell fixed in place.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set start_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
set port_buffers [lmap inst $new_insts {expr {[string match eco_input_* [$inst getName]] ? $inst : [continue]}}]
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
global_placement -density 0.6 -skip_io
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# Each new register is clocked by the nearest leaf of the ahb_clk tree with
# a load to spare, so that it is clocked level with the registers around
# it. One placed further than 150 um from that leaf moves beside it.
set leaf_reach [ord::microns_to_dbu 150.0]
set new_sinks {}
set moved_to_leaf 0
foreach register $eco_new_registers {
  set inst [find_inst [lindex $register 0]]
  lassign [inst_xy $inst] x y
  set leaf ""
  set leaf_distance ""
  dict for {net room} $leaf_room {
    if {$room <= 0} {
      continue
    }
    lassign [dict get $leaf_xy $net] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    fail "no ahb_clk leaf with room for [$inst getName]"
  }
  dict incr leaf_room $leaf -1
  [$inst findITerm CLK] connect $leaf
  lappend touched_nets [$leaf getName]
  lappend new_sinks [$inst getName]
  puts $eco_report "clock sink [$inst getName] on [$leaf getName], [format %.0f [expr {$leaf_distance / 1000.0}]] um away"
  if {$leaf_distance > $leaf_reach} {
    lassign [dict get $leaf_xy $leaf] lx ly
    $inst setLocation [expr {int($lx)}] [expr {int($ly)}]
    incr moved_to_leaf
  }
}
puts $eco_report "new registers moved beside their leaf: $moved_to_leaf"

set partitions [lmap inst [insts_of_master dmap_channel] {$inst getBBox}]
set column_east [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
set column_north [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
set outside 0
foreach inst $new_insts {
  lassign [inst_xy $inst] x y
  if {$x < $column_east && $y < $column_north} {
    incr outside
  }
}
puts $eco_report "new cells placed outside the east channel and the north band: $outside"

set reach [ord::microns_to_dbu 100.0]
set enable_pins [lmap register $eco_new_registers {[find_inst [lindex $register 0]] findITerm SCE}]
set enable_nets [buffer_tree_nets [[$block findBTerm scan_en] getNet]]
hang_loads $enable_pins $enable_nets $enable_nets $reach eco_scan_enable sg13g2_buf_4

set reset_groups [dict create]
foreach register $eco_new_registers {
  set name [lindex $register 0]
  set other [find_inst [dict get $joined $name RESET_B]]
  set reset [[$other findITerm RESET_B] getNet]
  set driver [$reset getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set reset [[[$driver getInst] findITerm A] getNet]
    set driver [$reset getFirstOutput]
  }
  dict lappend reset_groups [$reset getName] [[find_inst $name] findITerm RESET_B]
}
dict for {name pins} $reset_groups {
  set reset_nets [buffer_tree_nets [$block findNet $name]]
  hang_loads $pins $reset_nets $reset_nets $reach eco_reset sg13g2_buf_4
}

# Every other load of a new gate on a buffered start net moves to the
# nearest net of that net's buffer tree.
foreach start $eco_starts {
  lassign $start net kind name pin
  if {$kind eq "new" || ![dict exists $net_of $net]} {
    continue
  }
  set root [dict get $net_of $net]
  set tree [buffer_tree_nets $root]
  if {[llength $tree] < 2} {
    continue
  }
  foreach iterm [signal_loads $root] {
    set inst [$iterm getInst]
    if {$inst ni $new_insts || [[$iterm getMTerm] getName] in {CLK SCE RESET_B}} {
      continue
    }
    lassign [nearest_with_room $tree [inst_xy $inst] 8] leaf distance
    if {$leaf ne "" && $leaf ne $root} {
      $iterm disconnect
      $iterm connect $leaf
      lappend touched_nets [$leaf getName]
    }
  }
}

# The new registers join the ahb_clk chain by placement: they are ordered
# from the north by nearest neighbour, cut where two neighbours lie far
# apart, and each piece goes in ahead of the nearest chain register that is
# not a synchronizer's second stage.
set chain_hosts {}
foreach leaf $clock_leaves {
  foreach iterm [signal_loads $leaf] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] eq "NULL" || $inst in $new_insts} {
      continue
    }
    set scd [[$inst findITerm SCD] getNet]
    set d [[$inst findITerm D] getNet]
    if {$scd eq "NULL" || ($d ne "NULL" && [$scd getFirstOutput] ne "NULL" && [$d getFirstOutput] ne "NULL"
        && [[$scd getFirstOutput] getInst] eq [[$d getFirstOutput] getInst])} {
      continue
    }
    lappend chain_hosts $inst
  }
}
set remaining [lmap register $eco_new_registers {find_inst [lindex $register 0]}]
set remaining [lsort -command {apply {{a b} {expr {[lindex [inst_xy $b] 1] - [lindex [inst_xy $a] 1]}}}} $remaining]
set order [list [lindex $remaining 0]]
set remaining [lrange $remaining 1 end]
while {[llength $remaining] > 0} {
  lassign [inst_xy [lindex $order end]] x y
  set best 0
  set best_distance ""
  foreach inst $remaining index [lsearch -all $remaining *] {
    lassign [inst_xy $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lappend order [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
}
set pieces {}
set piece {}
set gap [ord::microns_to_dbu 150.0]
foreach inst $order {
  if {[llength $piece] > 0} {
    lassign [inst_xy [lindex $piece end]] x y
    lassign [inst_xy $inst] px py
    if {abs($px - $x) + abs($py - $y) > $gap} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend piece $inst
}
lappend pieces $piece
# The link that a piece goes into is the one whose two registers lie
# nearest to the piece's first and last registers.
set used_hosts {}
foreach piece $pieces {
  lassign [inst_xy [lindex $piece 0]] first_x first_y
  lassign [inst_xy [lindex $piece end]] x y
  set host ""
  set host_distance ""
  foreach inst $chain_hosts {
    if {$inst in $used_hosts} {
      continue
    }
    set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_xy [$driver getInst]] ax ay
    lassign [inst_xy $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y) + abs($ax - $first_x) + abs($ay - $first_y)}]
    if {$host eq "" || $distance < $host_distance} {
      set host $inst
      set host_distance $distance
    }
  }
  if {$host eq ""} {
    fail "no ahb_clk chain register to join"
  }
  lappend used_hosts $host
  set previous [[$host findITerm SCD] getNet]
  [$host findITerm SCD] disconnect
  lappend touched_nets [$previous getName]
  foreach inst $piece {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  [$host findITerm SCD] connect $previous
  puts $eco_report "chain piece of [llength $piece] registers ahead of [$host getName]"
}

# Dead gates of the old cones: from each endpoint's old net back, a gate
# whose outputs no longer reach a load goes, with the antenna diodes on its
# nets. The nets that fed it are routed again, so that no wire is left
# running to where it stood.
proc sweep_dead {nets} {
  global kit
  set removed {}
  while {[llength $nets] > 0} {
    set net [[ord::get_db_block] findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $kit(diode)} {
        lappend ::removed_diodes [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      set used [lmap output $outputs {expr {[llength [signal_loads $output]] > 0 || [llength [$output getBTerms]] > 0 ? 1 : [continue]}}]
      if {[$master isBlock] || [string match *df* [$master getName]] || [llength $used] > 0} {
        continue
      }
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}}]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
      lappend nets {*}$inputs
      lappend ::touched_nets {*}$inputs
    }
  }
  return $removed
}

set removed_diodes {}
set removed [sweep_dead [lsort -unique $old_endpoint_nets]]
foreach name $removed {
  puts $eco_report "removed $name"
}
foreach name $removed_diodes {
  puts $eco_report "removed diode $name"
}
puts $eco_report "cells removed [llength $removed], antenna diodes removed [llength $removed_diodes]"

# Only the new cells move: every start cell is locked while they are
# legalised next to it, and gets its own status back after.
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set start_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}

# Repair of the new nets: slew, capacitance and fanout with the margins of
# the top's own ECO, then setup, then hold in both modes, with every start
# cell locked in place. A start cell that repair sizes gets its master back
# and a new buffer after it that takes its loads, so that only new cells
# differ (eco-1f gave two sized port buffers their masters back and left
# their nets at 923 fF). Such a cell is then kept from repair.
set masters [dict create]
foreach inst [dict keys $start_status] {
  dict set masters $inst [[$inst getMaster] getName]
  $inst setPlacementStatus LOCKED
}
set split_count 0
set eco_max_transition 1.0

# The start's extracted parasitics stand for the nets that the ECO leaves
# alone. Every net that it touched, and every net of a new cell, is left out
# of a copy of those files and estimated from placement instead, since its
# old parasitics lack the new pins and wires.
set estimated $touched_nets
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend estimated [[$iterm getNet] getName]
    }
  }
}
set file [open $build/reports/eco_estimated.txt w]
puts $file [join [lsort -unique $estimated] "\n"]
close $file
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [exec python3 flow/lib/spef_filter.py --spef ${start_prefix}_$corner.spef \
    --drop $build/reports/eco_estimated.txt --out $build/eco_start_$corner.spef]
  read_spef -corner $corner $build/eco_start_$corner.spef
}
if {[info exists env(ECO_STOP)] && $env(ECO_STOP) eq "repair"} {
  save_design eco_prerepair
  exit 0
}
# The Liberty's 2.5 ns slew limit lets sg13g2_a221oi_1 and
# sg13g2_nand4_1 gates of the AHB read path drive 120 fF nets with 2.7 ns
# edges, so the new nets are repaired to 1 ns edges. Setup repair may then
# only size new cells: with buffering it sized start cells on the read
# path, which got their masters back and a buffer each.
set_max_transition $eco_max_transition [current_design]
set frozen_nets [freeze_other_nets [lsort -unique $estimated]]
repair_design -cap_margin 15 -slew_margin 15
if {[split_sized_starts $masters] > 0} {
  repair_design -cap_margin 15 -slew_margin 15
}
report_tns
report_worst_slack -max
dict for {inst master} $masters {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffering -skip_gate_cloning
dict for {inst master} $masters {
  $inst setDoNotTouch 0
}
report_tns
report_worst_slack -max
repair_timing -hold -hold_margin $eco_hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min
if {[split_sized_starts $masters] > 0} {
  fail "hold repair sized start cells"
}
dict for {inst master} $masters {
  $inst setDoNotTouch 0
}
thaw_nets $frozen_nets

# The top's route stage puts a diode beside each input pin of a memory or
# partition and beside each gate that one of their outputs drives
# (flow/lib/grt.tcl). A new gate on such an output, and a block input on a
# net left without a diode, get theirs here, since the abstracts leave the
# metal and gates behind the blocks' pins out of check_antennas.
proc protect_new_block_loads {start_status} {
  global kit macro_masters
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $kit(diode)]
  set count 0
  foreach macro [concat {*}[lmap name $macro_masters {insts_of_master $name}]] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        set diodes [lmap other [$net getITerms] {
          expr {[[[$other getInst] getMaster] getName] eq $kit(diode) ? $other : [continue]}}]
        if {[llength $diodes] == 0} {
          set targets [list $iterm]
        }
      } elseif {[$iterm isOutputSignal]} {
        set targets [lmap load [$net getITerms] {
          expr {[$load isInputSignal] && ![dict exists $start_status [$load getInst]]
            && [[[$load getInst] getMaster] getName] ne $kit(diode) ? $load : [continue]}}]
      }
      foreach target $targets {
        set box [$target getBBox]
        set diode [odb::dbInst_create $block $master eco_block_diode_$count]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  global_connect
  puts "eco block pins: $count diodes"
  return $count
}
puts $eco_report "block diodes added [protect_new_block_loads $start_status]"

detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement -verbose

# new and rewired nets are routed again in the route pass
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status $inst]} {
    continue
  }
  lappend added [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
set file [open $build/reports/eco_touched.txt w]
puts $file [join $touched_nets "\n"]
close $file
puts $eco_report "nets touched [llength $touched_nets]"
close $eco_report
puts "eco plan: [llength $touched_nets] nets touched"

# the ECO's figures for its record and its sign-off configuration
set figures [open $build/reports/eco_figures.txt w]
puts $figures "cells_added [llength $added]"
puts $figures "cells_removed [llength $removed]"
puts $figures "diodes_removed [llength $removed_diodes]"
puts $figures "clock_sinks_added [llength $new_sinks]"
close $figures
set file [open $build/reports/eco_added.txt w]
puts $file [join $added "\n"]
close $file
set except [open $build/reports/eco_except.txt w]
foreach name $removed {
  puts $except "removed $name"
}
foreach name [concat $new_sinks [lsearch -all -inline $added eco_clock_*]] {
  puts $except "sink $name"
}
close $except

if {$pass eq "plan"} {
  save_design eco_plan
  exit 0
}

foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/eco_congestion.rpt
if {[info exists env(ECO_STOP)] && $env(ECO_STOP) eq "grt"} {
  save_design eco_grt
  exit 0
}
guide_local_nets
route_around_clock_trunks -output_drc $build/reports/eco_drc.rpt -droute_end_iter 8 -verbose 1
check_routed_nets
filler_placement $kit(fill_cells)
global_connect
check_antennas -report_file $build/reports/eco_antennas.txt
save_design final
write_def $build/final.def
write_verilog $build/final.v
