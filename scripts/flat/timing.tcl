# sta -no_init -exit scripts/flat/timing.tcl, from the project's root, with
# the variables of scripts/flat/design.tcl set; one session a mode and corner
source scripts/flat/design.tcl

set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    stop "no $check slack"
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  puts [format "%s %s %s %s: WNS %.3f ns, TNS %.3f ns" $verdict $check $mode $corner $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}

# a path's first pin after the launching register's clock pin
proc path_start {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock]} {
      set start ""
    } elseif {$start eq ""} {
      set start $pin
    }
  }
  return $start
}

foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  puts [format "worst %s path, %s %s: %.3f ns, %s -> %s" $check $mode $corner [sta::time_sta_ui [$path slack]] \
    [get_full_name [path_start $path]] [get_full_name [$path pin]]]
}

# worst paths that start or end inside a partition and cross its pins
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no $check path crosses a partition's pins"
  }
  puts "worst $check paths across partition pins, $mode $corner"
  foreach path [lrange $paths 0 4] {
    puts [format "  %8.3f  %s -> %s" [sta::time_sta_ui [$path slack]] \
      [get_full_name [path_start $path]] [get_full_name [$path pin]]]
  }
}

# The frame pulse must reach every partition within 35% of the sys_clk
# period, so each arrival is held to that limit, counted from the ideal
# sys_clk edge, and the spread between the four is reported beside it. The
# arrival is taken at the first cell behind each tx_fp pin, since a
# hierarchical pin has no timing node of its own.
if {$mode eq "func" && $corner eq "slow"} {
  set pulse_limit [expr {0.35 * [get_property [get_clocks sys_clk] period]}]
  set pulse_arrivals {}
  foreach instance {u_channel0 u_channel1 u_channel2 u_channel3} {
    set pin [get_pins -quiet $instance/tx_fp]
    if {$pin eq ""} {
      puts "FAIL frame pulse $instance/tx_fp: no such pin"
      set failed 1
      continue
    }
    if {[catch {find_timing_paths -through $pin -path_delay max -group_path_count 1} paths] || [llength $paths] == 0} {
      puts "FAIL frame pulse $instance/tx_fp: no timed path through the pin"
      set failed 1
      continue
    }
    set launch ""
    set entry ""
    foreach path_pin [lreverse [[[lindex $paths 0] path] pins]] {
      set port [$path_pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_register_clock]} {
        set launch $path_pin
        set entry ""
      } elseif {$entry eq "" && [string match $instance/* [get_full_name $path_pin]]} {
        set entry $path_pin
      }
    }
    if {$launch eq "" || $entry eq ""} {
      puts "FAIL frame pulse $instance/tx_fp: the path has no launching register or no cell behind the pin"
      set failed 1
      continue
    }
    set arrival [expr {max([get_property $entry arrival_max_rise], [get_property $entry arrival_max_fall])}]
    set clock_arrival [get_property $launch arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < 0 || ![string is double -strict $clock_arrival]} {
      puts "FAIL frame pulse $instance/tx_fp: no arrival at [get_full_name $entry]"
      set failed 1
      continue
    }
    set verdict [expr {$arrival > $pulse_limit ? "FAIL" : "PASS"}]
    puts [format "%s frame pulse %s/tx_fp: %.3f ns after the sys_clk edge, %.3f ns of it to %s, limit %.2f ns" \
      $verdict $instance $arrival $clock_arrival [get_full_name $launch] $pulse_limit]
    if {$arrival > $pulse_limit} {
      set failed 1
    }
    lappend pulse_arrivals [list $arrival $instance]
  }
  if {[llength $pulse_arrivals] == 4} {
    set pulse_arrivals [lsort -real -index 0 $pulse_arrivals]
    lassign [lindex $pulse_arrivals 0] earliest first
    lassign [lindex $pulse_arrivals end] latest last
    puts [format "frame pulse spread %.3f ns, from %s at %.3f ns to %s at %.3f ns (the limit holds each arrival)" \
      [expr {$latest - $earliest}] $first $earliest $last $latest]
  } else {
    puts "FAIL frame pulse spread: [llength $pulse_arrivals] of 4 partitions timed"
    set failed 1
  }
}

if {[llength $unsound] > 0} {
  puts "FAIL $mode $corner: the figures above rest on estimated wires, see the first FAIL line"
  set failed 1
}
exit $failed
