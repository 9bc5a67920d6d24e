source flow/lib/common.tcl
source flow/lib/rules.tcl

load_design $build/gplace.odb
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A buffer at every port. buffer_ports passes over inputs that case
# analysis holds, so scan_en and test_mode get theirs by insert_buffer.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell sg13g2_buf_1 -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# scan_en and test_mode are held by case analysis, so repair would see no
# timing on them and leave thousands of pins on one net. They are freed for
# the repair of drive, fanout and slew, and held again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_worst_paths $build/reports/place_paths.txt 40
save_design place

# Congestion from a global route that is not kept; the overflow is taken
# from this log. Metal2 carries the pin access and the jogs under the
# straps, so it is derated most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
