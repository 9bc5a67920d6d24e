source flow/lib/common.tcl
source flow/lib/rules.tcl
source flow/lib/trunks.tcl
source flow/lib/guides.tcl
source flow/lib/trees.tcl

load_design $build/final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
apply_padding
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $rules(clock_layers) 0]-[lindex $rules(clock_layers) end]

# gate pins over the rule, as {net pin} pairs from check_antennas' report
proc antenna_pins {} {
  global build
  set file $build/reports/antenna_pins.txt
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
  return $pins
}

# Nets that still break the antenna rule after the ECO are repaired and
# routed again here, in a session of its own, since a second detailed route
# in the ECO's session stops the router. The make stage runs this session
# three times at most. A net that already carries a diode and still breaks the
# rule has its long wire on the gate's side of the diode, so the gate gets
# a buffer of size 8 beside it instead, whose own gate is large enough for
# the wire. The repair drops clock trunks' wires near its diodes, so the
# trunks are detached meanwhile.
set pins [antenna_pins]
set violations [llength [lsort -unique [lmap pair $pins {lindex $pair 0}]]]
puts "antenna: $violations nets over the rule after the ECO"

# Signal nets named in a violation that the stage's last routing run left:
# this session's before it, or else the ECO's. The make stage removes both
# reports before the ECO, so neither is left from another build.
proc leftover_nets {build} {
  set file $build/reports/antenna_drc.rpt
  if {![file exists $file]} {
    set file $build/reports/eco_drc.rpt
  }
  set nets {}
  if {[file exists $file]} {
    set report [open $file]
    while {[gets $report line] >= 0} {
      if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
          if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
          }
        }
      }
    }
    close $report
  }
  puts "antenna: [llength $nets] nets in a violation left by the last routing run ($file)"
  # and nets that the last routing run left with a terminal off their wire,
  # which the router does not report (the extraction check between rounds)
  set file $build/reports/open_nets.txt
  if {[file exists $file]} {
    set report [open $file]
    set opens [lsearch -all -inline -not [split [string trim [read $report]] "\n"] {}]
    close $report
    foreach name $opens {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    puts "antenna: [llength $opens] nets with an open terminal after the last routing run ($file)"
  }
  return $nets
}

# Such a net loses its wire and is routed again from its guides. The
# router's iterations can end on a violation that they do not clear: on the
# top, a signal wire on Metal4 ended 0.216 um from a clock trunk's corner
# inside the trunk's widened shadow (the clock rule wants 0.42 um), and the
# next session's run, which did not reroute that net, kept it.
set leftover [leftover_nets $build]
if {$violations > 0 || [llength $leftover] > 0} {
  set block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  foreach name $leftover {
    set net [find_named_net $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    puts "antenna: [$net getName] routed again"
  }
  set buffered 0
  foreach pair $pins {
    lassign $pair name pin
    set net [find_named_net $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set diodes [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] getName] eq $kit(diode) ? $iterm : [continue]}}]
    if {[llength $diodes] == 0} {
      continue
    }
    set load [get_pins -quiet [string map {\\ {}} $pin]]
    if {$load eq ""} {
      set load [get_pins -quiet $pin]
    }
    if {$load eq ""} {
      continue
    }
    set box [[sta::sta_to_db_pin $load] getBBox]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [list [get_full_name $load]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name antenna_buffer -net_name antenna_buffer_net
    incr buffered
  }
  puts "antenna: $buffered gates given a buffer"
  set before [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $kit(diode) ? $inst : [continue]}}]
  # The repair runs only where a net breaks the rule: after it, the route
  # of this session left a net that it routed again off its memory pin
  # (the store input A_DIN[18] from the route stage's database, with the
  # global route's guides or with guides over its span), and without it
  # the pin was reached. An open net then waits for a session without
  # antenna violations.
  if {$violations > 0} {
    set trunks [detach_clock_trunks]
    repair_antennas $kit(diode) -iterations 3 -ratio_margin 30
    attach_clock_trunks $trunks
  }

  # The repair places its diodes without the padding rule, so they and the
  # new buffers are legalised again with every other cell held.
  set added [lmap inst [$block getInsts] {
    expr {([[$inst getMaster] getName] eq $kit(diode) && $inst ni $before)
      || [string match antenna_buffer* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $added] > 0} {
    legalise_only $added
  }
  global_route -end_incremental -allow_congestion
  guide_local_nets
  guide_block_nets $leftover
  route_around_clock_trunks -output_drc $build/reports/antenna_drc.rpt -droute_end_iter 16 -verbose 1
  check_routed_nets
  filler_placement $kit(fill_cells)
  global_connect
  puts "antenna: [check_antennas] nets over the rule after repair"
  save_design final
  write_def $build/final.def
  write_verilog $build/final.v
}
check_routed_nets
check_antennas -report_file $build/reports/final_antennas.txt
