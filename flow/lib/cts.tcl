source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trees.tcl

load_design $build/place.odb
apply_padding

# Wires above the leaves are estimated as the double-width Metal4 and
# Metal5 that they are routed on, or the long spine looks several times
# slower than it will be and the taps are balanced to the wrong figures.
set_clock_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [join [list [lindex $rules(clock_layers) 0] [lindex $rules(clock_layers) end]] -]
estimate_parasitics -placement

source flow/$block/clock.tcl
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $env(SDC)
estimate_parasitics -placement
report_trees $build/reports/cts_trees.txt
report_clock_skew -digits 3 > $build/reports/cts_skew.txt

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# Scan shift is timed in its own mode, which this session does not load.
# With scan_en free the chains' hold checks come in, so they get repaired
# here as well.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
pull_leaf_buffers 100
apply_clock_rule
protect_trunk_loads
check_placement -verbose

estimate_parasitics -placement
report_trees $build/reports/cts_trees.txt
report_stage cts
report_worst_paths $build/reports/cts_paths.txt 40
save_design cts
