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

if {[llength $unsound] > 0} {
  puts "FAIL $mode $corner: the figures above rest on estimated wires, see the first FAIL line"
  set failed 1
}
exit $failed
