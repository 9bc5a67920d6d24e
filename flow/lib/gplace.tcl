source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/scan.tcl

load_design $build/pdn.odb
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The gaps between stacked partitions are routing channels for the nets
# that cross the column. Left open, the placer fills the east end of the
# middle gap with configuration logic and repair buffers, whose wires
# overflow the gap's mouth. A soft blockage keeps logic out of every gap
# and still lets buffers in.
set partitions [concat {*}[lmap master $partition_masters {insts_of_master $master}]]
set boxes [lsort -integer -index 1 [lmap inst $partitions {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  set gap [odb::dbBlockage_create [ord::get_db_block] [lindex $lower 0] [lindex $lower 3] \
    [lindex $lower 2] [lindex $upper 1]]
  $gap setSoft
  puts [format "soft blockage over the gap at y %.2f to %.2f" \
    [ord::dbu_to_microns [lindex $lower 3]] [ord::dbu_to_microns [lindex $upper 1]]]
}

global_placement -timing_driven -density $place_density
if {[info procs place_boundary_registers] ne ""} {
  place_boundary_registers
}

# ties beside their loads, then the chains by the placed flops
repair_tie_fanout -separation 5 [lindex $kit(tie_low) 0]/[lindex $kit(tie_low) 1]
repair_tie_fanout -separation 5 [lindex $kit(tie_high) 0]/[lindex $kit(tie_high) 1]
stitch_scan_chains $scan_chains

# make check-constraints fails on what is only reported here
check_constraints warn
estimate_parasitics -placement
report_stage gplace
save_design gplace
