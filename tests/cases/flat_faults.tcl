# sta -no_init -exit tests/cases/flat_faults.tcl, with FAULT, NETLIST, SPEF and
# OUT set. Writes OUT.v and OUT.spef, copies of the top's netlist and slow
# parasitics with one fault at u_channel2's tx_fp pin, and prints the line
# "expect: PATTERN", a grep pattern of the line that the flat timing check
# must then report.
set instance u_channel2

set file [open $env(NETLIST)]
set netlist [read $file]
close $file
set file [open $env(SPEF)]
set spef [read $file]
close $file

if {![regexp -line "^\\*(\\d+) $instance\$" $spef -> index]} {
  error "$instance is not in the name map of $env(SPEF)"
}
set node "*$index:tx_fp"
if {[string first "*I $node I " $spef] < 0} {
  error "no net of $env(SPEF) reaches $node"
}

switch $env(FAULT) {
  late {
    # 2 kohm and 1 pF at the pin: about 2 ns of wire delay, and the launching
    # flop's output slows under the load
    set scale [lindex [regexp -inline -line {^\*C_UNIT (\S+) PF$} $spef] 1]
    set capacitance [expr {1.0 / $scale}]
    set lines {}
    set planted 0
    set section ""
    foreach line [split $spef "\n"] {
      regexp {^\*(CONN|CAP|RES|END)} $line -> section
      if {$section eq "CAP" && [regexp "^(\\d+) \\$node (\\S+)\$" $line -> number value]} {
        set line "$number $node [expr {$value + $capacitance}]"
        incr planted
      } elseif {$section eq "RES" && [regexp "^(\\d+) (\\S+) \\$node \\S+ *\$" $line -> number from]} {
        set line "$number $from $node 2000"
        incr planted
      }
      lappend lines $line
    }
    if {$planted != 2} {
      error "found $planted of the pin's capacitance and resistance lines"
    }
    set spef [join $lines "\n"]
    puts "expect: ^FAIL frame pulse $instance/tx_fp: \[0-9.\]* ns after the sys_clk edge"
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
