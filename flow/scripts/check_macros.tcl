# every macro inside the core, on the manufacturing grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
