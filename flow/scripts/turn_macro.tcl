read_db $::env(STAGE_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(MACRO_PATTERN) [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient $::env(MACRO_ORIENT)
    $inst setPlacementStatus LOCKED
    puts "[$inst getName] turned to [$inst getOrient]"
  }
}
write_db $::env(STAGE_OUTPUT)
