# procedures that the ECO's stage and its repair round share

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A start cell that repair sized gets its master back and a buffer after it
# that drives its net, so that only new cells differ from the start. Such a
# cell is then kept from repair.
proc split_sized_starts {masters} {
  global new_insts touched_nets eco_report split_count
  set block [ord::get_db_block]
  set count 0
  set restored {}
  dict for {inst master} $masters {
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    puts $eco_report "start cell [$inst getName] sized to [[$inst getMaster] getName] by repair, given $master back and a buffer"
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend restored $inst
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      # the net keeps its name, its loads and its ports
      while {[$block findInst eco_split_[incr split_count]] ne "NULL"} {
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_split_$split_count]
      lassign [inst_xy $inst] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set driven [odb::dbNet_create $block eco_split_${split_count}_net]
      $output disconnect
      $output connect $driven
      [$buffer findITerm A] connect $driven
      [$buffer findITerm X] connect $net
      lappend new_insts $buffer
      lappend touched_nets [$net getName] [$driven getName]
    }
    incr count
  }
  foreach inst $restored {
    $inst setDoNotTouch 1
  }
  return $count
}


# Repair works on the ECO's own nets alone: every other signal net is
# marked do-not-touch for the time, and the list is returned to clear it.
proc freeze_other_nets {eco_nets} {
  set names [dict create]
  foreach name $eco_nets {
    dict set names $name 1
  }
  set frozen {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $names [$net getName]]} {
      $net setDoNotTouch 1
      lappend frozen $net
    }
  }
  return $frozen
}

proc thaw_nets {frozen} {
  foreach net $frozen {
    $net setDoNotTouch 0
  }
}
