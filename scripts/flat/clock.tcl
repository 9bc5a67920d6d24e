# sta -no_init -exit scripts/flat/clock.tcl, from the project's root, with
# the variables of scripts/flat/design.tcl set. At CORNER slow in MODE func
# it checks the sys_clk insertion and skew against the specification's
# limits; at every corner and mode it prints each clock's earliest and
# latest insertion, which scripts/flat/clock_model.py compares with the
# clock tree paths of the top's timing model of that corner.
source scripts/flat/design.tcl

# the specification's targets for sys_clk over both levels, in ns
set insertion_limit 5.1
set skew_limit 0.6

# Insertion is the tree's own delay, so the derates of the constraints,
# which time the paths, are taken off.
unset_timing_derate

set clock [get_clocks sys_clk]
set source [get_property [sta::get_port_pin [get_ports sys_clk]] arrival_max_rise]
if {![string is double -strict $source]} {
  stop "no arrival at the sys_clk port"
}

# every register clock pin and macro clock pin that sys_clk reaches
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property [$pin liberty_port] is_register_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set arrivals {}
set counts [dict create]
dict for {name pin} $sinks {
  if {$clock ni [get_property $pin clocks]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "no sys_clk arrival at $name"
  }
  lappend arrivals [list [expr {$arrival - $source}] $name]
  set level [expr {[regexp {^(u_channel[0-9]+)/} $name -> instance] ? "partition" : "top"}]
  set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "macro pins" : "registers"}]
  dict incr counts "$level $kind"
}
if {[llength $arrivals] == 0} {
  stop "sys_clk reaches no register"
}
foreach key {"partition registers" "partition macro pins" "top registers" "top macro pins"} {
  if {![dict exists $counts $key]} {
    stop "sys_clk reaches no $key"
  }
}

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest first
lassign [lindex $arrivals end] latest last
set skew [expr {$latest - $earliest}]
puts "sys_clk sinks: [join [lmap {key count} $counts {string cat $count " " $key}] {, }]"
puts [format "latest   %.3f ns at %s" $latest $last]
puts [format "earliest %.3f ns at %s" $earliest $first]
# worst edge at the clock pins of each clock and level, for the record; the
# limit is sign-off's, at the typical corner
foreach name {sys_clk odu_clk ahb_clk} {
  foreach level {partition top} {
    set worst 0
    set at ""
    dict for {sink pin} $sinks {
      if {[get_clocks $name] ni [get_property $pin clocks]
          || ($level eq "partition") != [regexp {^u_channel[0-9]+/} $sink]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
        set at $sink
      }
    }
    if {$at eq "" && !($name eq "ahb_clk" && $level eq "partition")} {
      stop "$name reaches no $level clock pin"
    }
    if {$at ne ""} {
      puts [format "slew %s %s %.1f ps at %s" $name $level [expr {$worst * 1000}] $at]
    }
  }
}

# Each clock's earliest and latest insertion at the register and memory
# clock pins that it reaches: the earliest from the early arrivals, the
# latest from the late ones, each from the clock's port pin. These are the
# figures that the top's model must give as min_clock_tree_path and
# max_clock_tree_path.
foreach clock_object [all_clocks] {
  set name [get_name $clock_object]
  set port_pin [lindex [get_property $clock_object sources] 0]
  if {$port_pin eq ""} {
    stop "clock $name has no source pin"
  }
  set source_min [get_property $port_pin arrival_min_rise]
  set source_max [get_property $port_pin arrival_max_rise]
  if {![string is double -strict $source_min] || ![string is double -strict $source_max]} {
    stop "no arrival at the port of $name"
  }
  set early {}
  set late {}
  dict for {sink pin} $sinks {
    if {$clock_object ni [get_property $pin clocks]} {
      continue
    }
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
      stop "no arrival of $name at $sink"
    }
    lappend early [list [expr {$early_arrival - $source_min}] $sink]
    lappend late [list [expr {$late_arrival - $source_max}] $sink]
  }
  if {[llength $early] == 0} {
    stop "$name reaches no register or memory clock pin"
  }
  lassign [lindex [lsort -real -index 0 $early] 0] value pin
  puts [format "insertion %s earliest %.4f ns at %s (%d sinks)" $name $value $pin [llength $early]]
  lassign [lindex [lsort -real -index 0 $late] end] value pin
  puts [format "insertion %s latest %.4f ns at %s (%d sinks)" $name $value $pin [llength $late]]
}

set failed 0
if {$corner eq "slow" && $mode eq "func"} {
  foreach {item value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value > $limit ? "FAIL" : "PASS"}]
    puts [format "%s sys_clk %s %.3f ns, limit %.1f ns" $verdict $item $value $limit]
    if {$value > $limit} {
      set failed 1
    }
  }
} else {
  puts "sys_clk limits: checked at slow in func, not at $corner in $mode"
}
if {[llength $unsound] > 0} {
  puts "FAIL $mode $corner: the figures above rest on estimated wires, see the first FAIL line"
  set failed 1
}
exit $failed
