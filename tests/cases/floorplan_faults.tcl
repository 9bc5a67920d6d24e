# openroad -no_init -exit tests/cases/floorplan_faults.tcl, with FAULT, ODB and OUT set
read_db $env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

switch $env(FAULT) {
  outline {
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 480}] [$die yMax]]
  }
  utilisation {
    set master [[ord::get_db] findMaster sg13g2_buf_16]
    for {set index 0} {$index < 4000} {incr index} {
      odb::dbInst_create $block $master fault_filler_$index
    }
  }
  macros {
    set store [first_inst RM_IHPSG13_*]
    $store setPlacementStatus PLACED
    $store setOrient MX
    $store setPlacementStatus FIRM
  }
  halos {
    set store [[first_inst RM_IHPSG13_*] getBBox]
    set cell [first_inst sg13g2_inv_1]
    $cell setLocation [expr {[$store xMin] + 10000}] [expr {[$store yMin] - 7560}]
  }
  pins {
    set bterm [$block findBTerm {rx_data[0]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set low [$box yMin]
        set high [$box yMax]
        set width [expr {[$box xMax] - [$box xMin]}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin [$tech findLayer Metal3] [expr {[$die xMax] - $width}] $low [$die xMax] $high
        break
      }
    }
  }
  tracks {
    set layer [$tech findLayer Metal5]
    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternY 0 [expr {[$die yMax] / 480}] 480
    $grid addGridPatternX 0 [expr {[$die xMax] / 480}] 480
  }
  routing {
    set net [$block findNet VDD]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer TopMetal2] 0 100000 [$die xMax] 102000 STRIPE
  }
  signal_layer {
    set net [$block findNet {scan_in[0]}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer TopMetal1] ROUTED
    $encoder addPoint 20000 100000
    $encoder addPoint 60000 100000
    $encoder end
  }
  reserved_tracks {
    set net [$block findNet VSS]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire [$tech findLayer Metal5] 0 166880 50000 167880 STRIPE
  }
  chains {
    set flop [first_inst sg13g2_sdfrbp*]
    [$flop findITerm SCD] disconnect
  }
  padding {
    set flop [first_inst sg13g2_sdfrbpq_1]
    set box [$flop getBBox]
    set nearest ""
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {$inst ne $flop && [$other yMin] == [$box yMin] && [$other xMin] >= [$box xMax]} {
        if {$nearest eq "" || [$other xMin] < [[$nearest getBBox] xMin]} {
          set nearest $inst
        }
      }
    }
    $flop setLocation [expr {[[$nearest getBBox] xMin] - [$box getDX]}] [$box yMin]
  }
  default {
    error "unknown fault $env(FAULT)"
  }
}
write_db $env(OUT)
