# openroad -no_init -exit scripts/handoff/integration_figures.tcl, from the
# project's root, with BUILD_ROOT set (default build)
set build_root [expr {[info exists env(BUILD_ROOT)] ? $env(BUILD_ROOT) : "build"}]
set levels {dmap_channel dmap_top}
set failed 0

proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# outline and pins of the abstract
foreach level $levels {
  set path $build_root/$level/views/$level.lef
  if {![file exists $path]} {
    fail "$path does not exist"
    continue
  }
  set text [read_text $path]
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    fail "$path has no SIZE"
    continue
  }
  puts [format "%s size %.2f x %.2f um" $level $width $height]
  set sides {}
  set supplies {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set use SIGNAL
      set shapes {}
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {[string trim $line] eq "END $pin"} {
      if {[llength $shapes] == 0} {
        fail "$level pin $pin has no shape"
      } elseif {$use in {POWER GROUND}} {
        foreach shape $shapes {
          dict incr supplies "$pin [lindex $shape 0]"
        }
      } else {
        lassign [lindex $shapes 0] layer x1 y1 x2 y2
        set distances [list west $x1 east [expr {$width - $x2}] south $y1 north [expr {$height - $y2}]]
        dict incr sides "[lindex [lsort -real -stride 2 -index 1 $distances] 0] $layer"
      }
      set pin ""
    }
  }
  foreach key [lsort [dict keys $sides]] {
    puts "$level pins $key [dict get $sides $key]"
  }
  foreach key [lsort [dict keys $supplies]] {
    puts "$level supply shapes $key [dict get $supplies $key]"
  }
}

# clock insertion at each clock port, from the timing model of each corner
proc print_insertion {level corner pin figures} {
  puts [format "%s %s insertion %s min rise %.3f fall %.3f, max rise %.3f fall %.3f ns" $level $corner $pin \
    {*}[lmap key {min_rise min_fall max_rise max_fall} {dict get $figures $key}]]
}

foreach level $levels {
  foreach corner {slow typ fast} {
    set path $build_root/$level/views/${level}_$corner.lib
    if {![file exists $path]} {
      fail "$path does not exist"
      continue
    }
    set found 0
    set pin ""
    set type ""
    set figures {}
    foreach line [split [read_text $path] "\n"] {
      if {[regexp {^\s*pin\("(\S+)"\)} $line -> name]} {
        if {[dict size $figures] > 0} {
          print_insertion $level $corner $pin $figures
          incr found
        }
        set pin $name
        set type ""
        set figures {}
      } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
      } elseif {[regexp {timing_type :} $line]} {
        set type ""
      } elseif {$type ne "" && [regexp {cell_(rise|fall)\(} $line -> edge]} {
      } elseif {$type ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
        dict set figures ${type}_$edge $value
      }
    }
    if {[dict size $figures] > 0} {
      print_insertion $level $corner $pin $figures
      incr found
    }
    if {$found == 0} {
      fail "$path has no clock port"
    }
  }
}

# scan chains and power straps of the final databases
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return [$net getFirstOutput]
}

proc inputs_of {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

# the clock port behind a register, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ?
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [lindex [inputs_of $gate] 0]
    }
    set net [$clock getNet]
  }
  return ?
}

# Walks a chain back from its scan_out port: a scan flop counts one and the
# walk goes on from its SCD, a buffer or delay cell is passed through, and
# a partition's scan_out goes on from the same bit of its scan_in.
proc trace_chain {bterm} {
  set segments {}
  set flops 0
  set first ""
  set last ""
  set net [$bterm getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list error "no driver on [$net getName]"]
    }
    if {[string match *dbBTerm* $driver]} {
      if {$flops > 0} {
        lappend segments [list own $flops]
      }
      return [list port [$driver getName] segments [lreverse $segments] first $first last $last]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
      if {$last eq ""} {
        set last $inst
      }
      set first $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
      if {$flops > 0} {
        lappend segments [list own $flops]
        set flops 0
      }
      set pin [[$driver getMTerm] getName]
      lappend segments [list [$inst getName] $pin [[$inst getMaster] getName]]
      if {$last eq ""} {
        set last [$inst getName]/$pin
      }
      set first [$inst getName]
      set net [[$inst findITerm [string map {scan_out scan_in} $pin]] getNet]
    } elseif {[llength [inputs_of $inst]] == 1} {
      set net [[lindex [inputs_of $inst] 0] getNet]
    } else {
      return [list error "$master [$inst getName] on the chain"]
    }
  }
  return [list error "no end after $step cells"]
}

foreach level $levels {
  set path $build_root/$level/final.odb
  if {![file exists $path]} {
    fail "$path does not exist"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "%s die %.2f x %.2f um" $level [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      puts [format "%s places %s (%s) at %.2f %.2f %s" $level [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
  }

  # Chains of the partition are counted before the top's, whose chains
  # through a partition add its chain's length.
  set chains 0
  set total 0
  set ports [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] {
    expr {[string match {scan_out*} [$bterm getName]] ? [list [$bterm getName] $bterm] : [continue]}}]]
  foreach port $ports {
    set bterm [lindex $port 1]
    set chain [trace_chain $bterm]
    if {[dict exists $chain error]} {
      fail "$level [$bterm getName]: [dict get $chain error]"
      continue
    }
    set first [dict get $chain first]
    set clock [expr {[string match *dbInst* $first] ? [clock_port $first] : "partition"}]
    set first [expr {[string match *dbInst* $first] ? [$first getName] : $first}]
    set last [dict get $chain last]
    set last [expr {[string match *dbInst* $last] ? [$last getName] : $last}]
    set length 0
    foreach segment [dict get $chain segments] {
      lassign $segment instance count master
      if {$instance eq "own"} {
        incr length $count
      } elseif {[info exists chain_length($master,$count)]} {
        incr length $chain_length($master,$count)
      } else {
        fail "$level [$bterm getName]: no length for [lrange $segment 0 1]"
      }
    }
    set chain_length($level,[$bterm getName]) $length
    set parts [join [lmap segment [dict get $chain segments] {join [lrange $segment 0 1]}] { + }]
    puts "$level chain [$bterm getName] from [dict get $chain port], clock $clock, $length flops ($parts), first $first, last $last"
    incr chains
    incr total $length
  }
  if {$chains == 0} {
    fail "$level has no scan_out port"
  }
  puts "$level scan flops on $chains chains $total"

  # TopMetal1 straps of each supply net
  set layer [[$db getTech] findLayer TopMetal1]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "$level has no net $name"
      continue
    }
    set columns {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDY] > [$sbox getDX]} {
          dict set columns [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [$sbox getDX]
        }
      }
    }
    set centres [lsort -integer [dict keys $columns]]
    if {[llength $centres] < 2} {
      fail "$level $name has fewer than two TopMetal1 straps"
      continue
    }
    set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
    set widths [lsort -unique [dict values $columns]]
    puts [format "%s %s TopMetal1 straps %d, first centre %.3f um, pitch %s um, width %s um" $level $name \
      [llength $centres] [expr {double([lindex $centres 0] - [$die xMin]) / $dbu}] \
      [join [lmap pitch $pitches {format %.3f [expr {double($pitch) / $dbu}]}] ,] \
      [join [lmap width $widths {format %.3f [expr {double($width) / $dbu}]}] ,]]
  }
  odb::dbDatabase_destroy $db
}

# reserved Metal5 tracks, as the rule generator wrote them
set path $build_root/rules/rules.tcl
if {[file exists $path]} {
  source $path
  puts "reserved $rules(reserved_layer) track every $rules(reserved_period) um from $rules(reserved_offset) um, keep-out $rules(reserved_keepout) um each side of its centre"
  if {[info exists height]} {
    puts "reserved tracks over [lindex $levels end]: [expr {int(ceil(($height - $rules(reserved_offset)) / $rules(reserved_period) - 1e-6))}]"
  }
} else {
  fail "$path does not exist"
}
exit $failed
