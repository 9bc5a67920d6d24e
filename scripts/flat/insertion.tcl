# sta -no_init -exit scripts/flat/insertion.tcl, from the project's root,
# with the variables of scripts/flat/design.tcl set and OUT naming the file
# to write: the insertion of each clock of the flat layout (both levels),
# with no derates, at every register clock pin and memory clock pin that it
# reaches, early and late, from the clock's port pin. Clock gates are not
# sinks, as in the flat clock check (scripts/flat/clock.tcl).
#
# The top's timing model takes its clock tree paths from these files, one
# for each mode at the model's corner (flow/lib/bound_model.py --flat-sinks),
# so that they are the flat layout's own figures: a partition's model counts
# its tree from the edge of its own sign-off driver, and the partition's
# clock pin sees another edge in the top.
#
# Each line: sink, the clock's port, register or memory, the pin, the
# earliest and the latest insertion in ns.
source scripts/flat/design.tcl

if {![info exists env(OUT)]} {
  stop "OUT is not set"
}
unset_timing_derate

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

set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_pin [lindex [get_property $clock sources] 0]
  if {$port_pin eq ""} {
    stop "clock $name has no source pin"
  }
  set port [get_full_name $port_pin]
  set source_max [get_property $port_pin arrival_max_rise]
  set source_min [get_property $port_pin arrival_min_rise]
  if {![string is double -strict $source_max] || ![string is double -strict $source_min]} {
    stop "no arrival at the port of $name"
  }
  set count 0
  dict for {sink pin} $sinks {
    if {$clock ni [get_property $pin clocks]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "no arrival of $name at $sink"
    }
    set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "memory" : "register"}]
    lappend lines [join [list sink $port $kind $sink \
      [format %.6f [expr {$early - $source_min}]] [format %.6f [expr {$late - $source_max}]]] \t]
    incr count
  }
  if {$count == 0} {
    stop "clock $name reaches no register or memory clock pin"
  }
  puts "$mode $corner: $name at port $port reaches $count sinks"
}

if {[llength $unsound] > 0} {
  puts "FAIL $mode $corner: the figures would rest on estimated wires, see the first FAIL line"
  exit 1
}
set file [open $env(OUT) w]
puts $file "# flat clock insertion, $mode $corner, written by scripts/flat/insertion.tcl"
puts $file [join $lines \n]
close $file
puts "flat insertion: $env(OUT)"
