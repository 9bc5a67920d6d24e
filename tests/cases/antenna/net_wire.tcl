# openroad -no_init -exit tests/cases/antenna/net_wire.tcl, with ODB and NET
# set: passes when the database holds the net with a routed wire, and fails
# otherwise. The net is looked up as flow/lib/antenna.tcl looks it up: by
# its name without the escapes of the router's report, and then as written.
read_db $env(ODB)
set block [ord::get_db_block]
set net [$block findNet [string map {\\ {}} $env(NET)]]
if {$net eq "NULL"} {
  set net [$block findNet $env(NET)]
}
if {$net eq "NULL"} {
  puts "FAIL net $env(NET) is not in $env(ODB)"
  exit 1
}
if {[$net getWire] eq "NULL"} {
  puts "FAIL net $env(NET) has no wire in $env(ODB)"
  exit 1
}
puts "PASS net [$net getName] has a wire, [llength [$net getITerms]] pins, in $env(ODB)"
