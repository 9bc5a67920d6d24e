# The macro grid's strap centres sit on band centres between reserved
# tracks, counted from the macro's bottom edge, which lies on a track.
proc macro_strap_offset {} {
  global rules
  return [expr {$rules(reserved_period) / 2}]
}

proc via_of {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

proc box_centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# pdngen stacks every rail straight up to TopMetal1. Where the stack's
# Metal5 pad would reach into a reserved track's keep-out, the Via2 to
# TopVia1 part moves to the legal centre given by the rules, and a Metal2
# jog joins it to the Via1 array left on the rail.
proc fix_rail_stacks {} {
  global rules
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal2 [$tech findLayer Metal2]
  set period [ord::microns_to_dbu $rules(reserved_period)]
  set offset [ord::microns_to_dbu $rules(reserved_offset)]
  foreach stack $rules(rail_stacks) {
    lassign $stack rail centre
    set shift([expr {[ord::microns_to_dbu $rail] % $period}]) \
      [expr {[ord::microns_to_dbu $centre] - [ord::microns_to_dbu $rail]}]
  }
  set moved 0
  set kept 0
  set cleared 0
  set pin_floor [ord::microns_to_dbu $rules(pin_floor)]
  set spacing [$metal2 getSpacing]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set key "$x [box_centre_y $sbox]"
        if {[$sbox isVia]} {
          set via [via_of $sbox]
          dict lappend stacks $key [list [[$via getBottomLayer] getName] $sbox $via]
        } elseif {[[$sbox getTechLayer] getName] in {Metal2 Metal3 Metal4 Metal5}} {
          dict lappend stacks $key [list patch $sbox [$sbox getTechLayer]]
        }
      }
    }
    set jogs [odb::dbSWire_create $net ROUTED]
    dict for {key parts} $stacks {
      lassign $key x y
      set layers [lsort -unique [lmap part $parts {lindex $part 0}]]
      if {[lrange $layers 0 4] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      set phase [expr {($y - $offset) % $period}]
      if {![info exists shift($phase)]} {
        error "rail of $name at y [ord::dbu_to_microns $y] is off the 0.42 um grid"
      }
      if {$shift($phase) == 0} {
        incr kept
        continue
      }
      set target [expr {$y + $shift($phase)}]
      foreach part $parts {
        lassign $part bottom sbox via
        if {$bottom eq "Metal1"} {
          set pad [via_layer_box $via Metal2]
          continue
        }
        set swire [$sbox getSWire]
        set type [$sbox getWireShapeType]
        if {$bottom eq "patch"} {
          set shift_y [expr {$target - $y}]
          odb::dbSBox_create $swire $via [$sbox xMin] [expr {[$sbox yMin] + $shift_y}] \
            [$sbox xMax] [expr {[$sbox yMax] + $shift_y}] $type
        } else {
          odb::dbSBox_create $swire $via $x $target $type
        }
        odb::dbSBox_destroy $sbox
      }
      set low [expr {min($y, $target) + [lindex $pad 1]}]
      set high [expr {max($y, $target) + [lindex $pad 3]}]
      odb::dbSBox_create $jogs $metal2 [expr {$x + [lindex $pad 0]}] $low \
        [expr {$x + [lindex $pad 2]}] $high STRIPE
      incr moved

      # A jog that reaches past the nearest signal pin to the rail would sit
      # on the Via1 landing of a pin under it, and the router then leaves a
      # Metal2 spacing marker. No cell is placed over such a jog.
      if {max($y - $low, $high - $y) > $pin_floor} {
        odb::dbBlockage_create $block [expr {$x + [lindex $pad 0] - $spacing}] [expr {min($y, $target)}] \
          [expr {$x + [lindex $pad 2] + $spacing}] [expr {max($y, $target)}]
        incr cleared
      }
    }
  }
  puts "rail stacks: $kept straight, $moved moved by a Metal2 jog, $cleared jogs kept free of cells"
}

proc via_layer_box {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "via [$via getName] has no $layer shape"
}

# supply shapes on the reserved layer, vias' pads included, that reach into
# a reserved track's keep-out
proc reserved_track_intrusions {} {
  global rules
  set block [ord::get_db_block]
  set layer $rules(reserved_layer)
  set period [ord::microns_to_dbu $rules(reserved_period)]
  set offset [ord::microns_to_dbu $rules(reserved_offset)]
  set keepout [ord::microns_to_dbu $rules(reserved_keepout)]
  set intrusions {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set shapes {}
        if {[$sbox isVia]} {
          set via [via_of $sbox]
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [box_centre_y $sbox]
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq $layer} {
              lappend shapes [list [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}] $x]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer} {
          lappend shapes [list [$sbox yMin] [$sbox yMax] [$sbox xMin]]
        }
        foreach shape $shapes {
          lassign $shape low high x
          set index [expr {int(floor(double($low - $keepout - $offset) / $period)) + 1}]
          set track [expr {$offset + $index * $period}]
          if {$track - $keepout < $high && $track + $keepout > $low} {
            lappend intrusions [list [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
          }
        }
      }
    }
  }
  return $intrusions
}

# A level with partitions lays its TopMetal1 straps on their supply pins:
# the offset of the first strap follows from a partition's first VSS pin.
proc strap_offset {} {
  global strap_offset strap_pitch strap_width partition_masters
  if {[llength $partition_masters] == 0} {
    return $strap_offset
  }
  set inst [lindex [insts_of_master [lindex $partition_masters 0]] 0]
  set pins {}
  foreach mpin [[[$inst getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $pins] == 0} {
    error "[$inst getName] has no VSS pin on TopMetal1"
  }
  set core [[ord::get_db_block] getCoreArea]
  set pitch [ord::microns_to_dbu $strap_pitch]
  set centre [expr {[lindex [$inst getLocation] 0] + [lindex [lsort -integer $pins] 0] - [$core xMin]}]
  return [ord::dbu_to_microns [expr {$centre % $pitch}]]
}

proc bridge_partition_straps {} {
  global partition_masters
  if {[llength $partition_masters] == 0} {
    return
  }
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set bridges 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set columns [dict create]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
          dict lappend columns "[$sbox xMin] [$sbox xMax]" [list [$sbox yMin] [$sbox yMax] $swire]
        }
      }
    }
    set pins [partition_pin_columns $name]
    dict for {column segments} $columns {
      lassign $column x0 x1
      set segments [lsort -integer -index 0 $segments]
      for {set index 1} {$index < [llength $segments]} {incr index} {
        lassign [lindex $segments $index-1] low0 high0 swire
        lassign [lindex $segments $index] low1
        if {$low1 <= $high0} {
          continue
        }
        if {[lsearch -exact $pins "$x0 $x1"] < 0} {
          error "$name strap at x [ord::dbu_to_microns $x0] is cut where no partition pin lies"
        }
        odb::dbSBox_create $swire $layer $x0 $high0 $x1 $low1 STRIPE
        incr bridges
      }
    }
  }
  puts "partition straps: $bridges bridges"
}

# x extents of the partitions' supply pins of a net on TopMetal1
proc partition_pin_columns {name} {
  global partition_masters
  set columns {}
  foreach master $partition_masters {
    foreach inst [insts_of_master $master] {
      set x [lindex [$inst getLocation] 0]
      foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend columns "[expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]"
          }
        }
      }
    }
  }
  return $columns
}
