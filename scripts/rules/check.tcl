# openroad -no_init -exit scripts/rules/check.tcl, from the project's root,
# with ODB (a routed database) and RULES (written by scripts/rules/generate.tcl)
source flow/lib/kit.tcl
source scripts/rules/shapes.tcl

# the partition's timing views, which macro_lib finds under the build root
set build_root [expr {[info exists env(BUILD_ROOT)] ? $env(BUILD_ROOT) : "build"}]

foreach name {ODB RULES} {
  if {![info exists env($name)] || ![file exists $env($name)]} {
    puts "FAIL inputs: $name is not set or does not exist"
    exit 1
  }
}
source $env(RULES)
foreach key {reserved_layer reserved_pitch reserved_period reserved_offset reserved_wire_width
    reserved_spacing padding_sites padded_masters clock_layers clock_width clock_spacing} {
  if {![info exists rules($key)]} {
    puts "FAIL inputs: $env(RULES) has no rules($key)"
    exit 1
  }
}

read_db $env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_liberty [cell_lib slow]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty [macro_lib [$master getName] slow]
    }
  }
}

set passed 0
set failed 0
set offences {}
set listing [open [expr {[info exists env(FINDINGS)] ? $env(FINDINGS) : "/dev/null"}] w]

# A rule passes only when its body runs to the end and finds nothing. It
# returns {summary findings}, and an error inside it is a failure. Every
# finding goes to the file FINDINGS, when it is set.
proc rule {name body} {
  global passed failed listing offences
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: could not run: $result"
    lappend offences "$name (could not run)"
    incr failed
    return
  }
  lassign $result summary findings
  if {[llength $findings] == 0} {
    puts "PASS $name: $summary"
    incr passed
  } else {
    puts "FAIL $name: [llength $findings] findings, $summary"
    foreach finding [lrange $findings 0 7] {
      puts "  $finding"
    }
    foreach finding $findings {
      puts $listing "$name: $finding"
    }
    lappend offences "$name ([llength $findings] [expr {[llength $findings] == 1 ? "finding" : "findings"}])"
    incr failed
  }
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc place {shape} {
  lassign $shape kind layer x0 y0 x1 y1
  return "$kind $layer [um $x0] [um $y0] to [um $x1] [um $y1]"
}

# every wire, via and patch of the signal and clock nets
set wired 0
set net_shapes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes] > 0} {
    incr wired
    dict set net_shapes [$net getName] $shapes
  }
}
puts "[dict size $net_shapes] routed signal nets"

rule reserved_tracks {
  if {$wired == 0} {
    error "no signal net is routed"
  }
  set metal [$tech findLayer $rules(reserved_layer)]
  set name [$metal getName]
  set period [ord::microns_to_dbu $rules(reserved_period)]
  set offset [ord::microns_to_dbu $rules(reserved_offset)]
  set half [ord::microns_to_dbu [expr {$rules(reserved_wire_width) / 2}]]
  set die [$block getDieArea]

  # A shape must keep the table's spacing for its width from the minimum
  # wire on a track. The run is taken as long, because the track crosses
  # the whole level and the pads of a via array merge along it.
  set long [$die dx]
  if {[um [$metal getSpacing [$metal getWidth] $long]] != $rules(reserved_spacing)} {
    error "the technology's $name spacing differs from the rules"
  }

  set shapes {}
  dict for {net list} $net_shapes {
    foreach shape $list {
      if {[lindex $shape 1] eq $name} {
        lappend shapes [list $net {*}$shape]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach shape [special_shapes $net] {
        if {[lindex $shape 1] eq $name} {
          lappend shapes [list [$net getName] {*}$shape]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $name} {
          lappend shapes [list [$bterm getName] pin $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {min([$box getDX], [$box getDY])}]]
        }
      }
    }
  }

  # the level's own minimum wires on the tracks are the rule itself
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $name} {
      continue
    }
    set track [expr {$offset + round((([$box yMin] + [$box yMax]) / 2.0 - $offset) / $period) * $period}]
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] >= $track - $half && [$box yMax] <= $track + $half} {
      continue
    }
    lappend shapes [list level obstruction $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
  }
  foreach shape [instance_shapes [list $name]] {
    lappend shapes [list cell {*}$shape]
  }

  set findings {}
  foreach shape $shapes {
    lassign $shape owner kind layer x0 y0 x1 y1 width
    set keepout [expr {$half + [$metal getSpacing $width $long]}]
    set index [expr {int(floor(double($y0 - $keepout - $offset) / $period)) + 1}]
    set track [expr {$offset + $index * $period}]
    if {$track - $keepout < $y1 && $track + $keepout > $y0} {
      lappend findings "$owner [place [lrange $shape 1 end]] within [um $keepout] of the track at [um $track]"
    }
  }
  list "[llength $shapes] $name shapes, every [um $period] um from [um $offset]" $findings
}

# A trunk's wire off Metal4 and Metal5 is allowed only as the stub to one
# of its pins: every such shape lies within one row height of the pin's
# cell or port, since a clock pin is on Metal1 and the router reaches it by
# a via stack and a short jog. Segments inside such a window are part of the
# stub and are held to neither width nor spacing.
rule clock_trunks {
  set layers $rules(clock_layers)
  set reach [[[lindex [$block getRows] 0] getSite] getHeight]
  set roles [clock_nets]
  set trunks [lmap {net role} $roles {expr {$role eq "trunk" ? $net : [continue]}}]
  if {[llength $trunks] == 0} {
    error "no clock net above the leaf buffers: the database has no clock tree"
  }

  set allowed $layers
  foreach layer [$tech getLayers] {
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {[$layer getType] eq "CUT" && $below ne "NULL" && $above ne "NULL"
        && [$below getName] in $layers && [$above getName] in $layers} {
      lappend allowed [$layer getName]
    }
  }

  set findings {}
  set held {}
  set tally [dict create unrouted 0 off 0 narrow 0 close 0]
  foreach name $trunks {
    set net [$block findNet $name]
    if {![dict exists $net_shapes $name]} {
      lappend findings "$name is not routed"
      dict incr tally unrouted
      continue
    }
    set windows [stub_windows $net $reach]
    foreach shape [dict get $net_shapes $name] {
      lassign $shape kind layer x0 y0 x1 y1 width
      if {[inside_any $shape $windows]} {
        continue
      }
      if {$layer ni $allowed} {
        lappend findings "$name [place $shape] is off [join $layers { and }] away from its pins"
        dict incr tally off
      } elseif {$kind eq "wire"} {
        set rule_width [ord::microns_to_dbu [dict get $rules(clock_width) $layer]]
        if {$width < $rule_width} {
          lappend findings "$name [place $shape] is [um $width] um wide, under [um $rule_width]"
          dict incr tally narrow
        }
        lappend held [list $name {*}$shape]
      }
    }
  }

  # spacing of the held segments to every other net's shape on their layer
  set cell [ord::microns_to_dbu 20.0]
  set buckets [dict create]
  set index 0
  foreach segment $held {
    lassign $segment name kind layer x0 y0 x1 y1
    set spacing [ord::microns_to_dbu [dict get $rules(clock_spacing) $layer]]
    for {set bx [expr {($x0 - $spacing) / $cell}]} {$bx <= ($x1 + $spacing) / $cell} {incr bx} {
      for {set by [expr {($y0 - $spacing) / $cell}]} {$by <= ($y1 + $spacing) / $cell} {incr by} {
        dict lappend buckets "$layer $bx $by" $index
      }
    }
    incr index
  }
  set others {}
  dict for {name list} $net_shapes {
    foreach shape $list {
      if {[lindex $shape 0] ne "cut" && [lindex $shape 1] in $layers} {
        lappend others [list $name {*}$shape]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach shape [special_shapes $net] {
        if {[lindex $shape 0] ne "cut" && [lindex $shape 1] in $layers} {
          lappend others [list [$net getName] {*}$shape]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $layers} {
      lappend others [list level obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $layers} {
          lappend others [list [$bterm getName] pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
      }
    }
  }
  foreach shape [instance_shapes $layers] {
    lappend others [list cell {*}$shape]
  }
  set close [dict create]
  foreach other $others {
    lassign $other owner kind layer x0 y0 x1 y1
    set seen {}
    for {set bx [expr {$x0 / $cell}]} {$bx <= $x1 / $cell} {incr bx} {
      for {set by [expr {$y0 / $cell}]} {$by <= $y1 / $cell} {incr by} {
        if {![dict exists $buckets "$layer $bx $by"]} {
          continue
        }
        foreach index [dict get $buckets "$layer $bx $by"] {
          if {$index in $seen} {
            continue
          }
          lappend seen $index
          lassign [lindex $held $index] name - - sx0 sy0 sx1 sy1
          if {$name eq $owner} {
            continue
          }
          set dx [expr {max(0, $x0 - $sx1, $sx0 - $x1)}]
          set dy [expr {max(0, $y0 - $sy1, $sy0 - $y1)}]
          set distance [expr {hypot($dx, $dy)}]
          set spacing [ord::microns_to_dbu [dict get $rules(clock_spacing) $layer]]
          if {$distance < $spacing && ![dict exists $close "$index $owner $kind"]} {
            dict set close "$index $owner $kind" 1
            lappend findings "$name [place [lrange [lindex $held $index] 1 end]] is [um [expr {round($distance)}]] um from $owner $kind, under [um $spacing]"
            dict incr tally close
          }
        }
      }
    }
  }
  list "[llength $trunks] nets above the leaf buffers, [llength $held] segments held to the rule;\
 [dict get $tally unrouted] unrouted, [dict get $tally off] shapes off [join $layers { and }],\
 [dict get $tally narrow] under width, [dict get $tally close] under spacing" $findings
}

# Fill cells take no site, so a site that holds one counts as free.
rule padding {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set pad [expr {$rules(padding_sites) * $site}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set listed 0
  set findings {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] x0 x1 inst
      if {[[$inst getMaster] getName] ni $rules(padded_masters)} {
        continue
      }
      incr listed
      if {$index > 0 && [lindex $cells $index-1 1] > $x0 - $pad} {
        lappend findings "[$inst getName] ([[$inst getMaster] getName]) at [um $x0] [um $y] has [[lindex $cells $index-1 2] getName] on its west side"
      }
      if {$index < [llength $cells] - 1 && [lindex $cells $index+1 0] < $x1 + $pad} {
        lappend findings "[$inst getName] ([[$inst getMaster] getName]) at [um $x0] [um $y] has [[lindex $cells $index+1 2] getName] on its east side"
      }
    }
  }
  if {$listed == 0} {
    error "no cell of the padded masters is placed"
  }
  list "$listed listed cells, $rules(padding_sites) free site each side" $findings
}

close $listing
if {$failed == 0 && $passed > 0} {
  puts "rule check of [$block getName]: clean, $passed rules passed"
} else {
  puts "rule check of [$block getName]: not clean, [join $offences {, }]"
}
if {$failed > 0 || $passed == 0} {
  exit 1
}
