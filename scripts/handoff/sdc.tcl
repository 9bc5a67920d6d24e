source flow/lib/kit.tcl
set block $env(BLOCK)
set build_root $env(BUILD_ROOT)
source flow/$block/setup.tcl
set_thread_count $env(THREADS)

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner [cell_lib $corner]
  foreach master $macro_masters {
    read_liberty -corner $corner [macro_lib $master $corner]
  }
}
read_db $env(ODB)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $env(ODB)]_$corner.spef
}

# The mode's constraints as sign-off reads them on the routed level, so
# that each port budget is written against the register that the mean
# clock arrival picks, and the file needs no helper script to be read.
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $env(SDC)]
puts $messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
if {$unmatched > 0} {
  puts stderr "FAIL: $unmatched names in $env(SDC) match nothing in $env(ODB)"
  exit 1
}
write_sdc -no_timestamp $env(OUT)
puts "constraints: $env(OUT)"
