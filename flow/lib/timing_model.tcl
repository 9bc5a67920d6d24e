source flow/lib/kit.tcl
set block $env(BLOCK)
set build $env(BUILD_DIR)
set build_root $env(BUILD_ROOT)
set corner $env(CORNER)
source flow/$block/setup.tcl
set_thread_count $env(THREADS)

# one corner in this session, so the model gets that corner's delays alone
read_liberty [cell_lib $corner]
foreach master $memory_masters {
  read_liberty [macro_lib $master $corner]
}

# A level with partitions is modelled flat, from its netlist and each
# partition's netlist and parasitics, because a model written over the
# partitions' own models stops its clock trees at their pins and leaves out
# their insertion, which the chip's tree is balanced against.
if {[llength $partition_masters] > 0} {
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  set memories $memory_masters
  foreach master $partition_masters {
    set probe [interp create]
    $probe eval [list source flow/$master/setup.tcl]
    lappend memories {*}[$probe eval {set memory_masters}]
    interp delete $probe
  }
  foreach memory [lsort -unique $memories] {
    read_lef [macro_lef $memory]
    if {$memory ni $memory_masters} {
      read_liberty [macro_lib $memory $corner]
    }
  }
  foreach master $partition_masters {
    read_verilog $build_root/$master/final.v
  }
  read_verilog $build/final.v
  link_design -hier $top
} else {
  read_db $build/final.odb
}

# The port drivers stay out of the model, since write_timing_model would
# count the clock port's driver into every arc.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

source $kit(rc)
read_spef $build/final_$corner.spef
foreach master $partition_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    read_spef -path [get_full_name $cell] $build_root/$master/final_$corner.spef
  }
}
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
puts "timing model: $build/views/${top}_$corner.lib"
