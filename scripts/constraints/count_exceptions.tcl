# sta -no_init -exit scripts/constraints/count_exceptions.tcl, from the
# project's root, with LEVEL, MODE, NETLIST and SPEF (slow) set, for dmap_top
# also CHANNEL_LIB (the partition's slow model), and SDC to replace the
# mode's constraint file
source flow/lib/kit.tcl

foreach name {LEVEL MODE NETLIST SPEF} {
  if {![info exists env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $env(LEVEL)
set mode $env(MODE)

# libraries and design
source flow/$level/setup.tcl
read_liberty [cell_lib slow]
foreach master $memory_masters {
  read_liberty [macro_lib $master slow]
}
if {[llength $partition_masters] > 0} {
  read_liberty $env(CHANNEL_LIB)
}
read_verilog $env(NETLIST)
link_design $level
read_spef $env(SPEF)

# Each exception is recorded with the comment above it in the SDC, then
# set as usual. The hold false paths pair with a max delay of the same
# -from and -to, and are checked against it below. The wrappers keep {*}
# out of their bodies, because OpenSTA reads every frame's command as a
# list to find the SDC line of an exception.
set exceptions {}
proc record_exception {command arguments} {
  set frame [info frame -2]
  set label ""
  if {[dict exists $frame file] && [dict exists $frame line]} {
    set file [open [dict get $frame file]]
    set lines [split [read $file] "\n"]
    close $file
    set index [expr {[dict get $frame line] - 2}]
    set comment {}
    while {$index >= 0 && [string match "#*" [lindex $lines $index]]} {
      set comment [linsert $comment 0 [string trim [string range [lindex $lines $index] 1 end]]]
      incr index -1
    }
    set label [lindex [split [join $comment " "] "."] 0]
    set label "[file tail [dict get $frame file]]:[dict get $frame line] $label"
  }
  lappend ::exceptions [list $command $arguments $label]
}
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  record_exception set_max_delay $args
  uplevel 1 [linsert $args 0 sdc_set_max_delay]
}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  record_exception set_false_path $args
  uplevel 1 [linsert $args 0 sdc_set_false_path]
}
rename set_multicycle_path sdc_set_multicycle_path
proc set_multicycle_path {args} {
  record_exception set_multicycle_path $args
  uplevel 1 [linsert $args 0 sdc_set_multicycle_path]
}

set ::clock_tree_built 1
source [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/$level.$mode.sdc"}]

# path arguments of an exception: -from, -to and -through with their objects
proc path_arguments {arguments} {
  set result {}
  set hold 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      lappend result $word [lindex $arguments [incr index]]
    } elseif {$word eq "-hold"} {
      set hold 1
    }
  }
  return [list $hold $result]
}

proc object_names {objects} {
  return [lsort [lmap object $objects {get_full_name $object}]]
}

proc endpoint_pins {path_arguments delay} {
  set pins {}
  foreach path_end [find_timing_paths {*}$path_arguments -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_full_name [$path_end pin]]
  }
  return [lsort -unique $pins]
}

# timed endpoints of the mode, and those that no check constrains
set timed [endpoint_pins {} max]
set unconstrained {}
foreach path_end [find_timing_paths -unconstrained -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[$path_end is_unconstrained]} {
    lappend unconstrained [get_full_name [$path_end pin]]
  }
}

# Covered endpoints of each max delay, and of the hold false path that
# pairs with it. A false path hides its paths from every report, so it is
# lifted while its min paths are found, then set again. A path from a port
# without an input delay, such as a reset, has no hold check to hide.
proc hold_endpoint_pins {path_arguments} {
  eval [linsert $path_arguments 0 unset_path_exceptions -hold]
  set checked {}
  set unchecked {}
  foreach path_end [find_timing_paths {*}$path_arguments -path_delay min -unconstrained \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained]} {
      lappend unchecked [get_full_name [$path_end pin]]
    } else {
      lappend checked [get_full_name [$path_end pin]]
    }
  }
  eval [linsert $path_arguments 0 sdc_set_false_path -hold]
  return [list [lsort -unique $checked] [lsort -unique $unchecked]]
}

set excepted {}
set failed 0
set bounds {}
set labels {}
set bound_sum 0
set paired_sum 0
set hold_sum 0
set unchecked_sum 0
foreach exception $exceptions {
  lassign $exception command arguments label
  lassign [path_arguments $arguments] hold paths
  set key [lmap {option objects} $paths {list $option [object_names $objects]}]
  if {$command eq "set_false_path" && $hold} {
    if {![dict exists $bounds $key]} {
      puts "FAIL no max delay pairs with $label"
      set failed 1
      continue
    }
    lassign [hold_endpoint_pins $paths] checked unchecked
    incr hold_sum [llength $checked]
    incr unchecked_sum [llength $unchecked]
    set bound [dict get $bounds $key]
    incr paired_sum [llength $bound]
    if {[lsort -unique [concat $checked $unchecked]] ne $bound} {
      puts "FAIL hold false path reaches [llength $checked] + [llength $unchecked] endpoints, its bound [llength $bound]: [dict get $labels $key]"
      set failed 1
    } else {
      puts "  hold false path: [llength $checked] hold checks, [llength $unchecked] endpoints without one"
    }
    continue
  }
  if {$command ne "set_max_delay"} {
    puts "FAIL $command is neither a bound nor a hold false path: $label"
    set failed 1
    continue
  }
  set pins [endpoint_pins $paths max]
  dict set bounds $key $pins
  dict set labels $key $label
  incr bound_sum [llength $pins]
  set kinds {}
  foreach pin $pins {
    dict incr kinds [lindex [split $pin /] end]
  }
  puts [format "exception %-5d %s | pins %s" [llength $pins] $label \
    [join [lmap {kind count} $kinds {string cat $kind " " $count}] ", "]]
  set groups {}
  foreach pin $pins {
    dict incr excepted $pin
    dict incr groups [regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_/} $pin /] {[*]}]
  }
  foreach group [lsort [dict keys $groups]] {
    puts "  [dict get $groups $group] $group"
  }
}
puts "mode $mode: endpoints summed over exceptions, bounds $bound_sum, hold false paths $hold_sum with a hold check and $unchecked_sum without"
puts "mode $mode: bounds and hold false paths, each at its bound's endpoints, [expr {$bound_sum + $paired_sum}]"

# endpoints reached by more than one exception count once
set shared [llength [lsearch -all -inline -not [dict values $excepted] 1]]
puts "mode $mode: [dict size $excepted] excepted endpoints ($shared under more than one exception) of [llength $timed] timed, [llength $unconstrained] unconstrained"
set kinds {}
foreach pin $timed {
  if {[llength [get_ports -quiet $pin]] > 0} {
    dict incr kinds port
  } else {
    dict incr kinds [regsub -all {\[[0-9]+\]} [lindex [split $pin /] end] {[*]}]
  }
}
puts "timed by pin: [join [lmap {kind count} $kinds {string cat $kind " " $count}] ", "]"
foreach pin [lrange $unconstrained 0 19] {
  puts "  unconstrained: $pin"
}
set timed_pins [dict create {*}[concat {*}[lmap pin $timed {list $pin 1}]]]
foreach pin [dict keys $excepted] {
  if {![dict exists $timed_pins $pin]} {
    puts "FAIL excepted endpoint $pin is not among the timed endpoints"
    set failed 1
  }
}
if {[dict size $excepted] == 0} {
  puts "FAIL no exception covers any endpoint"
  set failed 1
}
exit $failed
