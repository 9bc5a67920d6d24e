source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl
source flow/lib/guides.tcl
source flow/lib/eco_edit.tcl

load_design $build/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
set_routing_layers -signal $min_routing_layer-TopMetal1 \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]
set block [ord::get_db_block]

# Gate pins over the antenna rule, as {net pin} pairs. On the ECO's
# database the router's own repair stops with signal 11 (in setDiodeLoc),
# so each such pin gets a diode beside it here and its net is routed again.
set file $build/reports/eco_antenna_pins.txt
check_antennas -report_file $file
set report [open $file]
set pins {}
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line] && $pin ne "" && [list $net $pin] ni $pins} {
    lappend pins [list $net $pin]
  }
}
close $report

# nets that the last routing run left in a violation
set leftover {}
set file $build/reports/antenna_drc.rpt
if {![file exists $file]} {
  set file $build/reports/eco_drc.rpt
}
set report [open $file]
while {[gets $report line] >= 0} {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS} && $name ni $leftover} {
        lappend leftover $name
      }
    }
  }
}
close $report
puts "eco antenna: [llength $pins] pins over the rule, [llength $leftover] nets left in a violation ($file)"
if {[llength $pins] == 0 && [llength $leftover] == 0} {
  exit 0
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

remove_fillers
global_route -start_incremental
set rerouted {}
set diodes {}
set master [[ord::get_db] findMaster $kit(diode)]
set diode_index 0
foreach pair $pins {
  lassign $pair name pin
  set net [find_net $name]
  set load [get_pins -quiet [string map {\\ {}} $pin]]
  if {$load eq ""} {
    set load [get_pins -quiet $pin]
  }
  if {$net eq "NULL" || $load eq "" || [$net getNonDefaultRule] ne "NULL"
      || [sta::sta_to_db_pin $load] eq "NULL"} {
    continue
  }
  set box [[sta::sta_to_db_pin $load] getBBox]
  while {[$block findInst eco_antenna_diode_$diode_index] ne "NULL"} {
    incr diode_index
  }
  set diode [odb::dbInst_create $block $master eco_antenna_diode_$diode_index]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
  lappend rerouted $net
}
foreach name $leftover {
  set net [find_net $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
    lappend rerouted $net
  }
}
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect

# the diodes are legalised with every other cell held
set placed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
set new [dict create]
foreach diode $diodes {
  dict set new $diode 1
}
set held [lmap inst $placed {expr {[dict exists $new $inst] ? [continue] : $inst}}]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco antenna: [llength $diodes] diodes, [llength [lsort -unique $rerouted]] nets routed again"

global_route -end_incremental -allow_congestion
guide_local_nets
route_around_clock_trunks -output_drc $build/reports/antenna_drc.rpt -droute_end_iter 16 -verbose 1
check_routed_nets
filler_placement $kit(fill_cells)
global_connect
puts "eco antenna: [check_antennas] nets over the rule after repair"
save_design final
write_def $build/final.def
write_verilog $build/final.v
