# sta -no_init -exit scripts/flat/sinks.tcl, from the project's root, with
# the variables of scripts/flat/design.tcl set: the earliest and latest
# arrival of each clock, with no derates, at every pin of the flat layout
# that the clock reaches and that ends it in a check (register, memory and
# clock gate pins alike), grouped by the kind of cell. It lists what a model
# of the top counts as clock sinks beside the registers and memory pins that
# the flat clock check (scripts/flat/clock.tcl) counts.
source scripts/flat/design.tcl
unset_timing_derate
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_pin [lindex [get_property $clock sources] 0]
  set source [get_property $port_pin arrival_max_rise]
  set kinds [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || $clock ni [get_property $pin clocks]} {
      continue
    }
    set port [$pin liberty_port]
    if {$port eq "NULL" || $port eq ""} {
      continue
    }
    # a pin that ends the clock: a register's clock pin, or a cell whose
    # output the clock does not pass to (a clock gate's enable check)
    set cell [get_property [$pin instance] ref_name]
    set ends [expr {[get_property $port is_register_clock] || [string match *lgcp* $cell]}]
    if {!$ends} {
      continue
    }
    set arrival [expr {[get_property $pin arrival_min_rise] - $source}]
    set kind [expr {[regexp {^u_channel[0-9]+/} [get_full_name $pin]] ? "partition" : "top"}]:$cell
    if {![dict exists $kinds $kind] || $arrival < [lindex [dict get $kinds $kind] 0]} {
      dict set kinds $kind [list $arrival [get_full_name $pin] [expr {[dict exists $kinds $kind] ? [lindex [dict get $kinds $kind] 2] + 1 : 1}]]
    } else {
      dict set kinds $kind [lreplace [dict get $kinds $kind] 2 2 [expr {[lindex [dict get $kinds $kind] 2] + 1}]]
    }
  }
  foreach {kind entry} [lsort -stride 2 -real -index {1 0} $kinds] {
    lassign $entry arrival pin count
    puts [format "%-8s %-40s %6d pins, earliest %.3f ns at %s" $name $kind $count $arrival $pin]
  }
}
