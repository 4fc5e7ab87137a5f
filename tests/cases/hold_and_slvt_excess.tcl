# ===========================================================================
# hold_and_slvt_excess.tcl : lane database over both share limits
# ===========================================================================
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc area {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc has_signal {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Every third logic cell goes to its SLVT twin, a third of the cells.
set cell_area 0.0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {[incr index] % 3 == 0 && [regexp {^(.*)_(L|R)$} [$master getName] -> stem]} {
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# Delay cells under hold repair's names, for a tenth of the cell area
set delay [$db findMaster HB4xp67_ASAP7_75t_R]
set added 0.0
for {set index 0} {$added < 0.1 * $cell_area} {incr index} {
  odb::dbInst_create $block $delay hold_fault$index
  set added [expr {$added + [area $delay]}]
}

write_db build/fault/shares_lane.odb
