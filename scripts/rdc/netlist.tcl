yosys -import
set top $env(TOP)
set out $env(OUT)
source flow/lib/kit.tcl

# cells and the kit memories that the RTL names, as black boxes
read_liberty -lib [cell_lib typ]
set memories {}
foreach file $env(RTL_FILES) {
  set handle [open $file]
  foreach name [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]] {
    if {$name ni $memories} {
      lappend memories $name
    }
  }
  close $handle
}
foreach master $memories {
  read_liberty -lib [macro_lib $master typ]
}

read_slang --top $top --ignore-assertions --threads 1 {*}$env(RTL_FILES)
hierarchy -check -top $top
yosys proc
flatten
opt_clean
memory -nomap
opt_clean
write_json $out
