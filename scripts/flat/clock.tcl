# sta -no_init -exit scripts/flat/clock.tcl, from the project's root, with
# the variables of scripts/flat/design.tcl set, MODE func and CORNER slow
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

set failed 0
foreach {item value limit} [list insertion $latest $insertion_limit skew $skew $skew_limit] {
  set verdict [expr {$value > $limit ? "FAIL" : "PASS"}]
  puts [format "%s sys_clk %s %.3f ns, limit %.1f ns" $verdict $item $value $limit]
  if {$value > $limit} {
    set failed 1
  }
}
if {[llength $unsound] > 0} {
  puts "FAIL $mode $corner: the figures above rest on estimated wires, see the first FAIL line"
  set failed 1
}
exit $failed
