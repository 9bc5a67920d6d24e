source flow/lib/common.tcl
source flow/lib/parasitics.tcl

# Extraction drops the router's patches, so it runs in a session of its
# own that writes nothing back.
read_libraries
read_db $env(ODB)
set_timing_setup
extract_corners $env(PREFIX)
puts "parasitics: $env(PREFIX)_slow.spef, _typ.spef, _fast.spef"

# A terminal that the router left off its net's wire is missing from the
# net's parasitics, and OpenSTA then reports the driver unannotated. The
# detailed router reports no violation for such an open.
read_spef -corner slow $env(PREFIX)_slow.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $report]} {
  error "no parasitic annotation report"
}
set open {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $report] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend open $name
  }
}
# The nets of such drivers, for the antenna session after a between-rounds
# check (OPEN_NETS), which routes them again; only that check may go on.
if {[info exists env(OPEN_NETS)]} {
  set file [open $env(OPEN_NETS) w]
  foreach name $open {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    puts $file [get_full_name $net]
  }
  close $file
  puts "parasitics: [llength $open] drivers with an open terminal written to $env(OPEN_NETS)"
}
if {[llength $open] > 0 && !([info exists env(OPENS_ALLOWED)] && $env(OPENS_ALLOWED) eq "1")} {
  error "drivers whose net lacks parasitics for a terminal (open): [llength $open]: [lrange $open 0 19]"
}
if {[llength $open] == 0} {
  puts "parasitics: every loaded driver annotated"
}
