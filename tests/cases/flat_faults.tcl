# sta -no_init -exit tests/cases/flat_faults.tcl, with FAULT, NETLIST, SPEF and
# OUT set. Writes OUT.v and OUT.spef, copies of the top's netlist and slow
# parasitics with one fault, and prints the line "expect: PATTERN", a grep
# pattern of the line that the flat check must then report. The faults late
# and missing are at u_channel2's tx_fp pin, for the flat timing check;
# clock_skew and clock_insertion put a slow wire at the clock pin of the
# top register that sys_clk reaches last, for the flat clock check.
set instance u_channel2

set file [open $env(NETLIST)]
set netlist [read $file]
close $file
set file [open $env(SPEF)]
set spef [read $file]
close $file

# The SPEF node of PIN on INSTANCE (a name as the netlist gives it).
proc spef_node {instance pin} {
  set escaped [regsub -all {[][$]} $instance {\\&}]
  if {![regexp -line "^\\*(\\d+) [regsub -all {[][$\\]} $escaped {\\&}]\$" $::spef -> index]} {
    error "$instance is not in the name map of $::env(SPEF)"
  }
  set node "*$index:$pin"
  if {[string first "*I $node I " $::spef] < 0} {
    error "no net of $::env(SPEF) reaches $node"
  }
  return $node
}

# RESISTANCE ohm on the last resistor into NODE and CAPACITANCE pF more on it
proc plant_wire {node resistance capacitance} {
  set scale [lindex [regexp -inline -line {^\*C_UNIT (\S+) PF$} $::spef] 1]
  set lines {}
  set planted 0
  set section ""
  set quoted [regsub -all {[*]} $node {\\&}]
  foreach line [split $::spef "\n"] {
    regexp {^\*(CONN|CAP|RES|END)} $line -> section
    if {$section eq "CAP" && [regexp "^(\\d+) $quoted (\\S+)\$" $line -> number value]} {
      set line "$number $node [expr {$value + $capacitance / $scale}]"
      incr planted
    } elseif {$section eq "RES" && [regexp "^(\\d+) (\\S+) $quoted \\S+ *\$" $line -> number from]} {
      set line "$number $from $node $resistance"
      incr planted
    }
    lappend lines $line
  }
  if {$planted != 2} {
    error "found $planted of the pin's capacitance and resistance lines"
  }
  set ::spef [join $lines "\n"]
}

switch $env(FAULT) {
  late {
    # 2 kohm and 1 pF at the pin: about 2 ns of wire delay, and the launching
    # flop's output slows under the load
    plant_wire [spef_node $instance tx_fp] 2000 1.0
    puts "expect: ^FAIL frame pulse $instance/tx_fp: \[0-9.\]* ns after the sys_clk edge"
  }
  clock_skew {
    # 1 kohm and 0.1 pF at the clock pin of the latest sys_clk sink (2.841 ns
    # of 5.1 at clean-signoff-5, skew 0.556 of 0.6): about 0.1 ns later,
    # which breaks the skew limit and keeps the insertion limit
    plant_wire [spef_node {cfg_enable[0]$_DFF_PN1_} CLK] 1000 0.1
    puts "expect: ^FAIL sys_clk skew 0.6\[0-9\]* ns, limit 0.6 ns"
  }
  clock_insertion {
    # 5 kohm and 1 pF at the same pin: several ns later, over the insertion
    # limit
    plant_wire [spef_node {cfg_enable[0]$_DFF_PN1_} CLK] 5000 1.0
    puts "expect: ^FAIL sys_clk insertion \[5-9\]\.\[0-9\]* ns, limit 5.1 ns"
  }
  missing {
    # The pin is tied low in the netlist, so no path reaches it, and its
    # node is taken out of the top's parasitics to match. Left open, the
    # partition's parasitics would no longer read.
    set start [string first " $instance (" $netlist]
    set pin [string first ".tx_fp(" $netlist $start]
    set end [string first ")" $netlist $pin]
    if {$start < 0 || $pin < 0 || [string first ");" $netlist $start] < $pin} {
      error "no tx_fp connection of $instance in $env(NETLIST)"
    }
    set netlist [string replace $netlist $pin $end ".tx_fp(1'b0)"]
    set node [spef_node $instance tx_fp]
    set lines [lmap line [split $spef "\n"] {
      expr {[string first "$node " $line] < 0 ? $line : [continue]}
    }]
    set spef [join $lines "\n"]
    puts "expect: ^FAIL frame pulse $instance/tx_fp: no timed path"
  }
  default {
    error "no fault $env(FAULT)"
  }
}

set file [open $env(OUT).v w]
puts -nonewline $file $netlist
close $file
set file [open $env(OUT).spef w]
puts -nonewline $file $spef
close $file
