source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl

load_design $build/grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]

# Fill cells only, ahead of routing: decap cells break the kit's M1.b.
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose

route_around_clock_trunks \
  -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 8 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt
save_design route
