source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl

load_design $build/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]

# Nets that still break the antenna rule after the ECO get diodes and are
# routed again here, in a session of its own, since a second detailed route
# in the ECO's session stops the router. The repair drops clock trunks'
# wires near its diodes, so the trunks are detached meanwhile.
set violations [check_antennas]
puts "antenna: $violations nets over the rule after the ECO"
if {$violations > 0} {
  remove_fillers
  global_route -start_incremental
  set trunks [detach_clock_trunks]
  repair_antennas $kit(diode) -iterations 3 -ratio_margin 30
  attach_clock_trunks $trunks
  global_route -end_incremental -allow_congestion
  route_around_clock_trunks -output_drc $build/reports/antenna_drc.rpt -droute_end_iter 4 -verbose 1
  filler_placement $kit(fill_cells)
  global_connect
  puts "antenna: [check_antennas] nets over the rule after repair"
  save_design final
  write_def $build/final.def
  write_verilog $build/final.v
}
check_antennas -report_file $build/reports/final_antennas.txt
