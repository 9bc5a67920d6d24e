# One corner and one mode of a level's timing model, in a session of its
# own so that no figure gets another corner's delays:
#
#   BLOCK BUILD_DIR BUILD_ROOT CORNER MODE THREADS openroad timing_model.tcl
#
# The level is timed as sign-off times it: its routed database with the
# extracted parasitics of the corner, macros and partitions by their
# Liberty, the mode's constraints with drivers, loads and derates, clocks
# propagated. The session writes two files under views/model/:
#
#   raw_CORNER.lib       (func only) OpenSTA's write_timing_model, which
#                        gives the model its pins, capacitances, limits and
#                        the load axis of each output's tables
#   CORNER_MODE.tsv      the boundary figures that flow/lib/bound_model.py
#                        puts into the model: for each clocked port its
#                        arrival and worst slack, rise and fall, early and
#                        late; each clock's period, uncertainty and arrival
#                        at its port; and the clock insertion at every sink
#
# write_timing_model drops the derates and keeps only the longest path to
# each output, so its values are not used: bound_model.py replaces them
# with values that give a timer reading the model each port's sign-off
# slack (runs/liberty-compare-4.rst).
source flow/lib/kit.tcl
set block $env(BLOCK)
set build $env(BUILD_DIR)
set build_root $env(BUILD_ROOT)
set corner $env(CORNER)
set mode $env(MODE)
source flow/$block/setup.tcl
set_thread_count $env(THREADS)

proc fail {message} {
  puts "FAIL timing model $::block $::corner $::mode: $message"
  exit 1
}

set sdc constraints/$block.$mode.sdc
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
set out $build/views/model
file mkdir $out

# one corner: the cells, the memories and each partition's own model
read_liberty [cell_lib $corner]
foreach master $macro_masters {
  if {![file exists [macro_lib $master $corner]]} {
    fail "no timing model [macro_lib $master $corner]"
  }
  read_liberty [macro_lib $master $corner]
}
read_db $build/final.odb

# The constraints' commands that the model's figures depend on are noted as
# the SDC is read: port delays give each port its clock, the uncertainty
# and derates go into the figures, and the drivers are held back until the
# raw model is written, since write_timing_model would count the clock
# port's driver into every arc.
set ::noted_drivers {}
set ::noted_uncertainty {}
set ::noted_derates {}
set ::port_clock [dict create]
set ::port_load [dict create]
set ::port_bound [dict create]
set ::port_case [dict create]

proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [expr {[sta::is_object $object] ? [get_name $object] : $object}]
  }
  return $names
}

proc clock_of {arguments} {
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} {
    return ""
  }
  return [lindex [object_names [lindex $arguments [expr {$index + 1}]]] 0]
}

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::noted_drivers $args
}
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  set check [expr {"-hold" in $args ? "hold" : "setup"}]
  if {"-from" in $args || "-to" in $args || "-rise_from" in $args || "-fall_from" in $args} {
    fail "inter-clock uncertainty is not modelled: set_clock_uncertainty $args"
  }
  set value [lindex [lsearch -all -inline -regexp $args {^-?[0-9.]+$}] 0]
  foreach clock [object_names [lindex $args end]] {
    dict set ::noted_uncertainty $clock $check $value
  }
  sdc_set_clock_uncertainty {*}$args
}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::noted_derates $args
  sdc_set_timing_derate {*}$args
}
rename set_load sdc_set_load
proc set_load {args} {
  if {[llength $args] != 2} {
    fail "set_load $args is not modelled"
  }
  foreach port [object_names [lindex $args end]] {
    dict set ::port_load $port [lindex $args 0]
  }
  sdc_set_load {*}$args
}
# An input that no clock times, bounded by set_max_delay
# -ignore_clock_latency from its port (the asynchronous resets): the bound
# goes into the figures, so that the model's checks at that pin give a timer
# with the same bound the level's slack.
# The wrapper passes the command on as OpenSTA's own set_max_delay does:
# called through a renamed set_max_delay, the command stops with a Tcl list
# error in this OpenROAD.
rename set_max_delay sdc_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0 && "-ignore_clock_latency" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^-?[0-9.]+$}] 0]
    foreach object [lindex $args [expr {$from + 1}]] {
      if {![sta::is_object $object] || [sta::object_type $object] ne "Port"} {
        continue
      }
      set port [get_name $object]
      if {[dict exists $::port_bound $port] && abs([dict get $::port_bound $port] - $value) > 1e-6} {
        fail "$port is bounded by [dict get $::port_bound $port] and $value ns"
      }
      dict set ::port_bound $port $value
    }
  }
  ::sta::set_path_delay set_max_delay $args max
}
# the mode's constant ports, which tell the model's checks of one mode from
# another's
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value pins} {
  if {$value ni {0 1}} {
    fail "set_case_analysis $value is not modelled"
  }
  foreach object $pins {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
      dict set ::port_case [get_name $object] $value
    }
  }
  sdc_set_case_analysis $value $pins
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set clock [clock_of $args]
    foreach port [object_names [lindex $args end]] {
      if {$clock eq ""} {
        fail "COMMAND on $port names no clock"
      }
      if {[dict exists $::port_clock $port] && [dict get $::port_clock $port] ne $clock} {
        fail "$port has delays against [dict get $::port_clock $port] and $clock"
      }
      dict set ::port_clock $port $clock
    }
    sdc_COMMAND {*}$args
  }]
}

# parasitics before the constraints, as sign-off reads them: the port
# budgets' reference register is chosen by its clock arrival as the
# constraints are read
source $kit(rc)
read_spef $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc

foreach command {set_driving_cell set_clock_uncertainty set_timing_derate set_load set_max_delay set_case_analysis
                 set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}

if {$mode eq "func"} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $out/raw_$corner.lib
  puts "raw timing model: $out/raw_$corner.lib"
}

# the whole search, before any figure is read
report_worst_slack -max > /dev/null
report_worst_slack -min > /dev/null

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return "-"
  }
  return [format %.5f $value]
}

# The constraints' driver delay and the port's own wire lie between a
# port and the pins it loads. The arrival at those pins, least and most
# over them (antenna diodes aside), for one of the arrival properties.
proc load_arrivals {port property} {
  global kit
  set net [get_nets -quiet $port]
  if {[llength $net] != 1} {
    fail "no net of the name of port $port"
  }
  set values {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [$pin instance] ref_name] eq $kit(diode)} {
      continue
    }
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {- -}
  }
  return [list [figure [tcl::mathfunc::min {*}$values]] [figure [tcl::mathfunc::max {*}$values]]]
}

# With no driver yet, an input's loads see the port's arrival through its
# wire alone. Their arrival again once the drivers are set gives each
# driver's own delay, which the model leaves out, since the chip's timer
# adds its own driver's.
report_worst_slack -max > /dev/null
set ideal [dict create]
foreach object [get_ports *] {
  set port [get_name $object]
  if {[get_property $object direction] ne "input"} {
    continue
  }
  set pin [sta::get_port_pin $object]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    dict lappend ideal $port [figure [get_property $pin $property]]
  }
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    dict lappend ideal $port {*}[load_arrivals $port $property]
  }
}

foreach arguments $::noted_drivers {
  set_driving_cell {*}$arguments
}
report_worst_slack -max > /dev/null
report_worst_slack -min > /dev/null

set tsv [open $out/${corner}_$mode.tsv w]
puts $tsv "# boundary figures of $top, corner $corner, mode $mode, from flow/lib/timing_model.tcl"
puts $tsv "# times in ns. clock: name, period, setup and hold uncertainty, port, arrival at"
puts $tsv "# the pins the port loads, least and most over them, late then early. input and"
puts $tsv "# output: port, clock, arrival at the port pin (late rise, late fall, early rise,"
puts $tsv "# early fall), the same at the pins an input loads as least and most, worst slack"
puts $tsv "# (setup rise, fall, hold rise, fall), load in pF."
puts $tsv "# ideal: an input's arrival at its port pin and at its loads, as above, before the"
puts $tsv "# drivers are set (the port budgets' reference moves with the clock's driver)."
puts $tsv "# sink: clock, kind, pin, insertion from the port pin early and late, no derates."
puts $tsv "# bounded: an input bounded by set_max_delay -ignore_clock_latency alone: port, bound,"
puts $tsv "# late arrival at the port pin (rise, fall), at its loads (least and most, rise then"
puts $tsv "# fall), worst late slack (rise, fall). case: a port that the mode holds constant, its value."


# each clock: period, uncertainty and its arrival at its own port, which is
# the driver's delay, late and early
set clock_ports [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $name has [llength $sources] sources"
  }
  set port [get_full_name [lindex $sources 0]]
  dict set clock_ports $port $name
  set pin [sta::get_port_pin [get_ports $port]]
  foreach check {setup hold} {
    if {![dict exists $::noted_uncertainty $name $check]} {
      fail "clock $name has no $check uncertainty"
    }
  }
  puts $tsv [join [list ideal $port {*}[dict get $ideal $port]] \t]
  puts $tsv [join [list clock $name [figure [get_property $clock period]] \
    [dict get $::noted_uncertainty $name setup] [dict get $::noted_uncertainty $name hold] $port \
    {*}[load_arrivals $port arrival_max_rise] {*}[load_arrivals $port arrival_min_rise]] \t]
}

dict for {port value} $::port_case {
  puts $tsv [join [list case $port $value] \t]
}

set derates {}
foreach arguments $::noted_derates {
  lappend derates [join $arguments " "]
}
puts $tsv [join [list derates {*}$derates] \t]

# the constraints' drivers, so that a timer of the model can drive its pins
# as sign-off drives the level's ports
foreach arguments $::noted_drivers {
  set cell [lindex $arguments [expr {[lsearch -exact $arguments -lib_cell] + 1}]]
  set pin [lindex $arguments [expr {[lsearch -exact $arguments -pin] + 1}]]
  if {[lsearch -exact $arguments -lib_cell] < 0 || [lsearch -exact $arguments -pin] < 0 || [llength $arguments] != 5} {
    fail "set_driving_cell $arguments is not modelled"
  }
  puts $tsv [join [list driver $cell $pin {*}[object_names [lindex $arguments end]]] \t]
}

# each port: its clock, and rise and fall arrival and slack, late and early.
# A port's slack is the worst of every check its paths reach, crossings and
# bounded paths among them.
foreach port [lsort [lmap object [get_ports *] {get_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {[dict exists $clock_ports $port]} {
    continue
  }
  set pin [sta::get_port_pin $object]
  if {![dict exists $::port_clock $port] && $direction eq "input" && [dict exists $::port_bound $port]} {
    # bounded: the bound, and the port's arrival, the arrival at its loads
    # and its worst slack as for a clocked input (late only: the bound has
    # no hold check)
    puts $tsv [join [list ideal $port {*}[dict get $ideal $port]] \t]
    set fields [list bounded $port [dict get $::port_bound $port]]
    foreach property {arrival_max_rise arrival_max_fall} {
      lappend fields [figure [get_property $pin $property]]
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      lappend fields {*}[load_arrivals $port $property]
    }
    foreach property {slack_max_rise slack_max_fall} {
      lappend fields [figure [get_property $pin $property]]
    }
    puts $tsv [join $fields \t]
    continue
  }
  if {![dict exists $::port_clock $port]} {
    puts $tsv [join [list unclocked $port $direction] \t]
    continue
  }
  # an input that loads nothing (an unused bit) has no path to model
  if {$direction eq "input" && [load_arrivals $port arrival_max_rise] eq {- -}
      && [load_arrivals $port arrival_max_fall] eq {- -}} {
    puts $tsv [join [list unloaded $port $direction] \t]
    continue
  }
  if {$direction eq "input"} {
    puts $tsv [join [list ideal $port {*}[dict get $ideal $port]] \t]
  }
  set fields [list [expr {$direction eq "input" ? "input" : "output"}] $port [dict get $::port_clock $port]]
  set arrivals {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
  foreach property $arrivals {
    lappend fields [figure [get_property $pin $property]]
  }
  foreach property $arrivals {
    lappend fields {*}[expr {$direction eq "input" ? [load_arrivals $port $property] : {- -}}]
  }
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend fields [figure [get_property $pin $property]]
  }
  lappend fields [expr {[dict exists $::port_load $port] ? [dict get $::port_load $port] : "-"}]
  puts $tsv [join $fields \t]
}

# Clock insertion is the tree's own delay, as the flat clock check takes
# it, so the derates come off here: from each clock's port pin to every
# register and memory clock pin it reaches, and to each partition's clock
# pin, beyond which the partition's own model gives the rest.
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_pin [lindex [get_property $clock sources] 0]
  set source_max [get_property $port_pin arrival_max_rise]
  set source_min [get_property $port_pin arrival_min_rise]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells * -filter "ref_name =~ RM_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property [$pin liberty_port] is_register_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  set count 0
  dict for {sink pin} $sinks {
    if {$clock ni [get_property $pin clocks]} {
      continue
    }
    set master [get_property [$pin instance] ref_name]
    set kind [expr {$master in $partition_masters ? "partition:$master" :
                    ([string match RM_* $master] ? "memory" : "register")}]
    set late [expr {[get_property $pin arrival_max_rise] - $source_max}]
    set early [expr {[get_property $pin arrival_min_rise] - $source_min}]
    puts $tsv [join [list sink $name $kind $sink [figure $early] [figure $late]] \t]
    incr count
  }
  if {$count == 0} {
    fail "clock $name reaches no sink"
  }
}
close $tsv
puts "boundary figures: $out/${corner}_$mode.tsv"
