# The last misses on the routed partition, found with its extracted
# parasitics at both corners, the cells whose pins the router could not
# reach and the nets that break the antenna rules. A clean database passes
# through unchanged.
set misses [timing_misses]
set markers [router_markers $build/reports/route_drc.rpt]
set antennas [check_antennas]

# Flat timing of both levels reads hold inside the partition a few ps worse
# than the partition alone, and sign-off's extraction about 0.03 ns worse
# than the ECO's, so hold under this margin counts as a miss.
set hold_margin 0.06
set hold [reported_number {report_worst_slack -min -digits 3}]
unset_case_analysis [get_ports scan_en]
set shift_hold [reported_number {report_worst_slack -min -digits 3}]
set_case_analysis 0 [get_ports scan_en]
puts "worst hold: func $hold ns, scan_en free $shift_hold ns"

if {[tcl::mathop::+ {*}[dict values $misses]] > 0 || [llength $markers] > 0 || $antennas > 0
    || min($hold, $shift_hold) < $hold_margin} {
  eco_round {
    move_off_markers $markers
    if {[split_wide_clock_nets] > 0} {
      apply_clock_rule
    }
    repair_design
    buffer_slow_macro_pins
    repair_timing -setup -setup_margin 0.02
    repair_timing -hold -hold_margin 0.08
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.08
    set_case_analysis 0 [get_ports scan_en]
  }
  timing_misses
}
