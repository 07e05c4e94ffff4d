# Extraction as sign-off extracts: the kit's resistance for each cut (restored afterwards, so that
# a database written later keeps the technology as it was), then BASE.spef at nominal capacitance
# and BASE_slow.spef and BASE_fast.spef with the capacitance scaled as sign-off scales its own.
proc extract_corner_spefs {base} {
  set tech [ord::get_db_tech]
  set kept {}
  dict for {cut ohms} [dict merge {Cont 22.0} $::cut_resistance_ohm] {
    set layer [$tech findLayer $cut]
    dict set kept $cut [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $base.spef
  dict for {cut ohms} $kept {
    [$tech findLayer $cut] setResistance $ohms
  }
  foreach corner {slow fast} {
    set scale [dict get $::corner_cap_scale $corner]
    set source [open $base.spef]
    set target [open ${base}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $target $line
    }
    close $source
    close $target
    if {!$scaled} {
      error "$base.spef has no line '*C_UNIT 1 PF' to scale"
    }
  }
}
