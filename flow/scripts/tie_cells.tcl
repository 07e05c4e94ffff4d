# one tie cell for each load, left unplaced so that global placement puts it beside its load
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}
