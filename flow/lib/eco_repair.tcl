source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl
source flow/lib/guides.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco_edit.tcl

# One repair round on the routed ECO, with the parasitics extracted from
# its route. The placement estimates that the stage repaired with miss the
# detours of the full east channel: the AHB read path came out 3.95 ns
# short at sign-off, with sg13g2_a221oi_1 and sg13g2_nand4_1 gates on nets
# of 120 fF and more.
load_design $build/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
set_routing_layers -signal $min_routing_layer-TopMetal1 \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]
read_corner_spefs $build/route
set block [ord::get_db_block]
report_stage eco_route

set file [open $build/reports/eco_added.txt]
set added [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set added $name 1
}
close $file
set eco_report [open $build/reports/eco_changes.txt a]
set new_insts {}
set touched_nets {}
set split_count 0

# every cell as it stands, to find what the round changes
remove_fillers
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  if {![dict exists $added [$inst getName]]} {
    dict set masters $inst [[$inst getMaster] getName]
  }
}

global_route -start_incremental
set start_status [dict create]
dict for {inst master} $masters {
  dict set start_status $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# The route lengthens wires after this round too (antenna sessions), so
# slew and capacitance keep 15% and setup 0.4 ns to spare, as in the top's
# own ECO.
# new nets to 1 ns edges, as in the stage
set_max_transition 1.0 [current_design]
set eco_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend eco_nets [[$iterm getNet] getName]
      }
    }
  }
}
set frozen_nets [freeze_other_nets [lsort -unique $eco_nets]]
repair_design -cap_margin 15 -slew_margin 15
if {[split_sized_starts $masters] > 0} {
  repair_design -cap_margin 15 -slew_margin 15
}
dict for {inst master} $masters {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.4 -skip_last_gasp -skip_buffering -skip_gate_cloning
dict for {inst master} $masters {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
if {[split_sized_starts $masters] > 0} {
  fail "hold repair sized start cells"
}
dict for {inst master} $masters {
  $inst setDoNotTouch 0
}
thaw_nets $frozen_nets
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement -verbose

# nets of every cell that is new, resized or moved in this round
set round_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
    continue
  }
  incr round_cells
  if {![dict exists $before $inst]} {
    puts $eco_report "repair round: added [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $eco_report "repair round: [llength $new_insts] start cells split, $round_cells cells new, resized or moved, [llength $touched_nets] nets routed again"
close $eco_report
global_route -end_incremental -allow_congestion

# the cells that the ECO adds, for the records
set file [open $build/reports/eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    puts $file [$inst getName]
  }
}
close $file

guide_local_nets
route_around_clock_trunks -output_drc $build/reports/eco_drc.rpt -droute_end_iter 8 -verbose 1
check_routed_nets
filler_placement $kit(fill_cells)
global_connect
check_antennas -report_file $build/reports/eco_antennas.txt
save_design final
write_def $build/final.def
write_verilog $build/final.v
