# sys_clk enters at mid-height on the east edge and its trunk runs along
# the east channel, with a tap beside each partition's clock pin and one
# where the channel meets the north band. odu_clk runs the same way along
# the west channel. Each tap drives the partition's pin, the top's own
# registers nearest to it and their clock gates on branches of their own,
# and the branches are balanced against the partition's own latency from
# its timing model. ahb_clk enters on the north edge, but most of its
# registers (configuration holds and alarm synchronizers) sit in the east
# channel beside the partition that they serve, so its trunk runs down the
# east channel too, with a tap at each partition's mid-height.
# The partition's own latency to its registers at the slow corner, as its
# timing model gives it: the middle of its clock tree paths' rising minimum
# and maximum. The top's registers are balanced to that middle, so that
# their own spread sits inside the partition's and not above it. Balanced
# to the maximum, the top's latest registers came out 0.614 ns after the
# partition's earliest, past the 0.6 ns limit on sys_clk skew over both
# levels (runs/clock-centre-1.rst).
proc read_partition_centre {master} {
  global partition_insertion
  set file [open [macro_lib $master slow]]
  set text [read $file]
  close $file
  foreach {match pin} [regexp -all -inline {pin\("?(\w+)"?\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true} $text] {
    set start [string first $match $text]
    set tail [string range $text $start [expr {$start + 4000}]]
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {KIND_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $tail -> value($kind)]} {
        error "no $kind clock tree path for $pin in [macro_lib $master slow]"
      }
    }
    set partition_insertion($pin) [expr {($value(min) + $value(max)) / 2}]
    puts [format "partition %s %s insertion %s to %s ns, balanced to %.5f ns" $master $pin \
      $value(min) $value(max) $partition_insertion($pin)]
  }
}

read_partition_centre dmap_channel
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions [insts_of_master dmap_channel]
set column_west [[[lindex $partitions 0] getBBox] xMin]
set column_east [[[lindex $partitions 0] getBBox] xMax]
set north_band [tcl::mathfunc::max {*}[lmap partition $partitions {[$partition getBBox] yMax}]]
set channel(east) [expr {($column_east + [$core xMax]) / 2}]
set channel(west) [expr {([$core xMin] + $column_west) / 2}]

# The trunk runs from the clock pin into its channel and then along it
# both ways, with a repeater at each tap and one at least every 600 um, so
# that no tap hangs on a long wire. The spacing also keeps each piece of
# trunk within the antenna rule for the repeater's own gate, since the
# trunks are routed alone and get no diode. A long unrepeated trunk is balanced at
# the slow corner by delay cells on the near taps, whose delay falls at the
# fast corner far more than the wire's, and the near and far taps then part
# by over a nanosecond. Returns the taps, in the order of the points.
proc build_repeated_trunk {clock channel_x points} {
  global tree_root
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set root [place_clock_buffer ${clock}_root $tree_root [$bterm getNet] [$pin xMin] [$pin yMin]]

  # the trunk enters the channel level with a side pin, or at the channel's
  # north end from a north pin
  set north [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set entry [list $channel_x [expr {min([$pin yMin], $north)}]]
  set entry_net [repeat_trunk $clock [[$root findITerm X] getNet] [list [$pin xMin] [$pin yMin]] $entry 0]
  set drivers [dict create]
  foreach direction {1 -1} {
    set previous $entry_net
    set from $entry
    set ahead [lsort -integer -index 1 [lmap point $points {
      expr {($direction > 0) == ([lindex $point 1] >= [lindex $entry 1]) ? $point : [continue]}}]]
    if {$direction < 0} {
      set ahead [lreverse $ahead]
    }
    foreach point $ahead {
      set previous [repeat_trunk $clock $previous $from $point 1]
      dict set drivers $point $previous
      set from $point
    }
  }
  set taps {}
  set count 0
  foreach point $points {
    lappend taps [place_clock_buffer ${clock}_tap$count $tree_root [dict get $drivers $point] {*}$point]
    incr count
  }
  return $taps
}

# repeaters from one point of the trunk to the next, evenly spaced and at
# most 600 um apart, the last at the far point; returns the net after them
proc repeat_trunk {clock net from to least} {
  global tree_root trunk_count
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max($least, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double([ord::microns_to_dbu 600]))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set repeater [place_clock_buffer ${clock}_trunk[incr trunk_count($clock)] $tree_root $net \
      [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
    set net [[$repeater findITerm X] getNet]
  }
  return $net
}

set branches {}
foreach {clock side} {sys_clk east odu_clk west ahb_clk east} {
  set groups {}
  set points {}
  foreach partition $partitions {
    set pin [$partition findITerm $clock]
    if {$pin ne "NULL"} {
      lassign [iterm_xy $pin] x y
      lappend groups [list $pin]
    } else {
      set box [$partition getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend groups {}
    }
    lappend points [list $channel($side) $y]
  }
  set north {}
  foreach iterm [clock_sinks $clock] {
    if {[[$iterm getInst] getMaster] eq [partition_master_or_null]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {$y > $north_band} {
      lappend north $iterm
      continue
    }
    set nearest 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {abs([lindex $points $index 1] - $y) < abs([lindex $points $nearest 1] - $y)} {
        set nearest $index
      }
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
  }
  if {[llength $north] > 0} {
    lappend points [list $channel($side) [expr {$north_band + [ord::microns_to_dbu 60]}]]
    lappend groups $north
  }
  set kept [lmap group $groups point $points {expr {[llength $group] > 0 ? [list $group $point] : [continue]}}]
  set groups [lmap entry $kept {lindex $entry 0}]
  set points [lmap entry $kept {lindex $entry 1}]

  set taps($clock) [build_repeated_trunk $clock $channel($side) $points]
  foreach tap $taps($clock) group $groups {
    set pins [lmap iterm $group {expr {[[$iterm getInst] getMaster] eq [partition_master_or_null] ? $iterm : [continue]}}]
    set gates [lmap iterm $group {expr {[is_tree_cell [$iterm getInst]] ? $iterm : [continue]}}]
    set registers [lmap iterm $group {expr {$iterm in $pins || $iterm in $gates ? [continue] : $iterm}}]
    set tap_branches($tap) [build_branches $tap [list $pins $registers $gates]]
    foreach branch $tap_branches($tap) {
      set loads [lmap iterm [[[$branch findITerm X] getNet] getITerms] {$iterm getInst}]
      if {[llength [lmap inst $loads {expr {[$inst getMaster] eq [partition_master_or_null] ? $inst : [continue]}}]] == 0} {
        lappend branches $branch
      }
    }
  }
}

build_leaf_trees [tap_nets $branches]
split_wide_clock_nets
hang_macro_pins $branches

set_propagated_clock [all_clocks]
foreach clock {sys_clk odu_clk ahb_clk} {
  foreach tap $taps($clock) {
    puts [format "%s branches balanced to %.3f ns" [$tap getName] [balance_taps $tap_branches($tap)]]
  }
  puts [format "%s taps balanced to %.3f ns" $clock [balance_taps $taps($clock)]]
}
