source $env(RULES)

# A minimum-width wire on every reserved track, as a routing obstruction:
# the router then keeps its own spacing to it, and the grid stays off it.
proc apply_reserved_tracks {} {
  global rules
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $rules(reserved_layer)]
  set die [$block getDieArea]
  set half [ord::microns_to_dbu [expr {$rules(reserved_wire_width) / 2}]]
  set period [ord::microns_to_dbu $rules(reserved_period)]
  set count 0
  for {set y [ord::microns_to_dbu $rules(reserved_offset)]} {$y <= [$die yMax]} {incr y $period} {
    set low [expr {max($y - $half, [$die yMin])}]
    set high [expr {min($y + $half, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr count
  }
  puts "reserved tracks: $count on $rules(reserved_layer), every $rules(reserved_period) um"
}

proc apply_padding {} {
  global rules
  set_placement_padding -masters $rules(padded_masters) \
    -left $rules(padding_sites) -right $rules(padding_sites)
}

# reserved track nearest below a y coordinate, in dbu
proc reserved_track_below {y} {
  global rules
  set period [ord::microns_to_dbu $rules(reserved_period)]
  set offset [ord::microns_to_dbu $rules(reserved_offset)]
  return [expr {$offset + (($y - $offset) / $period) * $period}]
}

# The abstract blocks Metal1 to Metal4 whole. On Metal5 it leaves each
# reserved track and its keep-out open for routing over the block, and on
# TopMetal1 it blocks nothing, since the only shapes there are the supply
# pins that the level above lays its own straps on.
proc restrict_abstract_obstructions {lef} {
  global rules
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set bands "    LAYER $rules(reserved_layer) ;\n"
  for {set index 0} {$index * $rules(reserved_period) < $height} {incr index} {
    set track [expr {$rules(reserved_offset) + $index * $rules(reserved_period)}]
    set low [expr {$track + $rules(reserved_keepout)}]
    set high [expr {min($track + $rules(reserved_period) - $rules(reserved_keepout), $height)}]
    if {$high > $low} {
      append bands [format "     RECT  0 %.3f %.3f %.3f ;\n" $low $width $high]
    }
  }
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set text ""
  set layer ""
  set in_obstruction 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      append text $bands
      set in_obstruction 0
      set replaced 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in [list $rules(reserved_layer) TopMetal1]} {
        continue
      }
    } elseif {$in_obstruction && $layer in [list $rules(reserved_layer) TopMetal1]} {
      continue
    }
    append text "$line\n"
  }
  if {!$replaced} {
    error "no obstruction section in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [string trimright $text "\n"]
  puts $file ""
  close $file
}
