# sourced in sta by the flat checks, with MODE, CORNER, TOP_NETLIST,
# CHANNEL_NETLIST, TOP_SPEF and CHANNEL_SPEF set
source flow/lib/kit.tcl
set mode $env(MODE)
set corner $env(CORNER)

proc stop {message} {
  puts "FAIL $::mode $::corner: $message"
  exit 1
}

# Warnings of a command, caught so that a name that matches nothing or an
# unread line in a file stops the check.
proc quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    stop "$command: $message"
  }
  return $output
}

foreach name {TOP_NETLIST CHANNEL_NETLIST TOP_SPEF CHANNEL_SPEF} {
  if {![info exists env($name)] || ![file exists $env($name)]} {
    stop "$name is not set or does not exist"
  }
}
if {$corner ni {slow typ fast}} {
  stop "no corner $corner"
}
set ::clock_tree_built 1

# libraries of the kit for the corner
set memories {}
foreach level {dmap_channel dmap_top} {
  source flow/$level/setup.tcl
  lappend memories {*}$memory_masters
}
set partition [lindex $partition_masters 0]
# the cells as synthesis, the flow and sign-off read them (the platform's copy)
read_liberty [cell_lib $corner]
foreach master [lsort -unique $memories] {
  read_liberty $kit(sram)/lib/${master}_$kit(macros,$corner).lib
}

# netlists and parasitics
read_verilog $env(CHANNEL_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design dmap_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  stop "no instance of $partition in $env(TOP_NETLIST)"
}
set messages [quietly {read_spef $env(TOP_SPEF)}]
foreach instance $partitions {
  append messages [quietly {read_spef -path $instance $env(CHANNEL_SPEF)}]
}
if {[regexp -line {^Warning.*} $messages line]} {
  stop "parasitics: $line"
}

# Drivers without parasitics, other than those of nets with no load
# (unused macro outputs, dummy clock loads, unread inputs), fail the check.
# The session goes on, so that the figures are still seen, and the check
# exits with a failure at its end.
set unsound {}
set report [quietly {report_parasitic_annotation -report_unannotated}]
set missing {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend unsound "[llength $missing] loaded drivers have no parasitics: [join [lrange $missing 0 7] {, }]"
  puts "FAIL $mode $corner: [lindex $unsound end]"
  foreach name [lrange $missing 0 63] {
    puts "  no parasitics: $name"
  }
}

# The top's constraints bound each reset port to the partitions' reset
# pins. In the flat netlist those are hierarchical pins, which OpenSTA
# drops as endpoints (warning 1551), and the port's own bound covers the
# same paths, so only that warning is let through.
set messages [quietly {read_sdc constraints/dmap_top.$mode.sdc}]
foreach line [split $messages "\n"] {
  if {[regexp {^Warning} $line] && ![regexp {^Warning 1551: .* 'u_channel[0-9]/(sys|odu)_rst_n' is not a valid endpoint} $line]} {
    stop "constraints: $line"
  }
}
set dropped [regexp -all -line {^Warning 1551} $messages]

# the partition's crossings, which name its registers, in each copy
set file [open constraints/$partition.common.sdc]
set crossings [regexp -all -inline -line {^set_(?:max_delay|false_path) .*get_cells.*$} [read $file]]
close $file
if {[llength $crossings] == 0} {
  stop "no crossing in constraints/$partition.common.sdc"
}
foreach instance $partitions {
  quietly {current_instance $instance}
  foreach line $crossings {
    set messages [quietly $line]
    if {[regexp -line {^Warning.*} $messages warning]} {
      stop "$instance crossing: $warning"
    }
  }
  quietly {current_instance}
}
puts "$mode $corner: [llength $partitions] copies of $partition, [llength $crossings] crossings each, $dropped reset bounds to partition pins dropped"
