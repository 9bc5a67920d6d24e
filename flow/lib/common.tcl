source flow/lib/kit.tcl
set block $env(BLOCK)
set build $env(BUILD_DIR)
set build_root $env(BUILD_ROOT)
source flow/$block/setup.tcl

# repair margins, where the level's setup gives none
foreach {name value} {setup_margin 0.05 hold_margin 0.08} {
  if {![info exists $name]} {
    set $name $value
  }
}
file mkdir $build/reports
set_thread_count $env(THREADS)

proc read_libraries {} {
  global kit macro_masters
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner [cell_lib $corner]
    foreach master $macro_masters {
      read_liberty -corner $corner [macro_lib $master $corner]
    }
  }
}

proc read_physical {} {
  global kit macro_masters
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }
}

# A name in the constraints that matches nothing is an error, so the
# warnings of the read are caught and counted.
proc read_constraints {sdc} {
  tee -variable ::sdc_messages -quiet [list read_sdc $sdc]
  set messages $::sdc_messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
  if {$messages ne ""} {
    puts $messages
  }
  if {$unmatched > 0} {
    error "$unmatched names in $sdc match nothing"
  }
}

proc set_timing_setup {} {
  global kit
  source $kit(rc)
  foreach pattern $kit(dont_use) {
    set_dont_use [get_lib_cells $pattern]
  }
}

proc load_design {odb} {
  global env
  read_libraries
  read_db $odb
  read_constraints $env(SDC)
  set_timing_setup
}

proc save_design {name} {
  global build
  write_db $build/$name.odb
}

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

proc warn {message} {
  puts "WARNING: $message"
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# port names matching glob patterns, buses in bit order
proc ports_matching {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -command compare_ports $found]
}

proc compare_ports {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq "" || $bit_b eq ""} {
    return 0
  }
  return [expr {$bit_a - $bit_b}]
}

# Pins spread evenly along one edge between two coordinates, in the order
# given, each on a track of its layer.
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    error "no pins for the $edge edge"
  }
  if {$edge in {west east}} {
    set layer Metal3
    set grid 0.42
    set size {1.0 0.2}
  } else {
    set layer Metal2
    set grid 0.48
    set size {0.2 1.0}
  }
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) / $grid) * $grid}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc report_floorplan {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_width [ord::dbu_to_microns [$core dx]]
  set core_height [ord::dbu_to_microns [$core dy]]
  set report [open $file w]
  puts $report [format "die_um        %.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $report [format "core_um       %.2f x %.2f" $core_width $core_height]
  puts $report [format "aspect        %.3f" [expr {[$die dx] / double([$die dy])}]]
  puts $report [format "cell_area     %.0f" $cell_area]
  puts $report [format "macro_area    %.0f" $macro_area]
  puts $report [format "utilisation   %.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $report [format "macro         %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
    }
  }
  close $report
  puts [exec cat $file]
}

proc lowest_macro_edge {} {
  set lowest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
      if {$lowest eq "" || $y < $lowest} {
        set lowest $y
      }
    }
  }
  return $lowest
}

# every supply pin on a supply net, and each supply net in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
}

# Setup slack inside each clock domain, worst setup and hold over all paths,
# and the area. Paths between domains count in the totals only.
proc report_stage {stage} {
  global build
  set file $build/reports/$stage.txt
  set report [open $file w]
  foreach clock [get_clocks *] {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -path_delay max -from $clock -to $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set slack [expr {[$path_end slack] * 1e9}]
      set total [expr {$total + $slack}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      set worst none
      foreach path_end [find_timing_paths -path_delay max -from $clock -to $clock -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts $report [format "setup_wns_[get_name $clock]  %s" [format_slack $worst]]
    puts $report [format "setup_tns_[get_name $clock]  %.3f" $total]
  }
  puts $report "setup_wns_all  [reported_number {report_worst_slack -max -digits 3}]"
  puts $report "hold_wns_all   [reported_number {report_worst_slack -min -digits 3}]"
  puts $report "setup_tns_all  [reported_number {report_tns -max -digits 3}]"
  close $report
  report_design_area >> $file
  report_checks -path_delay max -fields {fanout} -digits 3 > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -digits 3 > $build/reports/${stage}_hold.txt
  puts [exec cat $file]
}

proc reported_number {command} {
  tee -variable ::reported -quiet $command
  if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?)\s*$} [string trim $::reported] -> value]} {
    error "no number in the output of $command: $::reported"
  }
  return $value
}

proc format_slack {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.3f $value]
}

# Worst setup paths inside each clock domain: slack, the number of cells
# between launch and capture, start and end. Paths between domains are left
# to the crossing constraints.
proc report_worst_paths {file count} {
  set report [open $file w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $report "$name"
    puts $report [format "%-8s %-5s %-64s %s" slack depth startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -from $clock -to $clock \
        -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      set pins [lreverse [[$path_end path] pins]]
      set launch 0
      for {set index 0} {$index < [llength $pins]} {incr index} {
        set port [[lindex $pins $index] liberty_port]
        if {$port ne "NULL" && [get_property $port is_register_clock]} {
          set launch [expr {$index + 1}]
        }
      }
      set depth -1
      foreach pin [lrange $pins $launch end] {
        if {![$pin is_top_level_port] && [$pin is_driver]} {
          incr depth
        }
      }
      puts $report [format "%-8.3f %-5d %-64s %s" [expr {[$path_end slack] * 1e9}] [expr {max($depth, 0)}] \
        [get_full_name [lindex $pins $launch]] [get_full_name [lindex $pins end]]]
    }
    puts $report ""
  }
  close $report
}

# Every endpoint constrained, every register clocked once and no loop, once
# the chains exist. Reset ports carry a set_max_delay bound and no input
# delay, so missing port delays are left to report_checks -unconstrained.
proc check_constraints {{on_problem fail}} {
  global build
  set file $build/reports/check_setup.txt
  tee -variable ::setup_messages -quiet \
    {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  tee -variable ::unconstrained -quiet \
    {report_checks -unconstrained -path_delay min_max -group_path_count 1000 -format end}
  set report_lines [open $file w]
  puts $report_lines $::setup_messages
  puts $report_lines $::unconstrained
  set problems 0
  foreach line [split $::setup_messages "\n"] {
    if {![regexp {^Warning} $line]} {
      continue
    }
    if {![regexp {unconstrained endpoints} $line]} {
      incr problems
    }
  }

  # An asynchronous input has no clocked arrival, so check_setup lists the
  # endpoints that it reaches even when a set_max_delay bounds them. Such an
  # endpoint passes only if a maximum-delay path to it is reported.
  set listed [regexp -all -inline -line {^  (\S+)$} $::setup_messages]
  foreach {line name} $listed {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    tee -variable ::bounded -quiet [list report_checks -to $pins -format end]
    if {![regexp {max_delay/setup group} $::bounded]} {
      puts $report_lines "unbounded endpoint $name"
      incr problems
    }
  }
  if {[regexp {group unconstrained} $::unconstrained]} {
    incr problems
  }
  close $report_lines
  if {$problems > 0} {
    puts $::setup_messages
    $on_problem "unconstrained or unclocked endpoints, see $file"
  }
}

# standard cells and macros, in um2
proc design_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}
