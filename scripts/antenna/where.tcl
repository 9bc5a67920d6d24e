# Names the instance around each gate that the strict antenna check marked,
# from the level's final database.
#   ODB=final.odb MARKERS=markers.tsv openroad -no_init -exit where.tcl
read_db $env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $env(MARKERS)]
set rows [split [string trim [read $file]] "\n"]
close $file
foreach row $rows {
  if {$row eq ""} {
    continue
  }
  lassign [split $row "\t"] x1 y1 x2 y2 first figure
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set found "outside every instance"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set found [$inst getName]
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        append found " ([[$inst getMaster] getName])"
      }
      break
    }
  }
  puts [format "  gate at %.2f %.2f: %s, first %s, highest %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $found $first $figure]
}
