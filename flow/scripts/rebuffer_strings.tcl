# Setup repair can string dozens of rebuffer cells one after another on a side path and then give
# up on it. Every string of four or more goes; the caller repairs again without inserting buffers.
proc single_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [$other getInst]
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
        return [lindex $loads 0]
      }
    }
  }
  return ""
}

proc remove_rebuffer_strings {} {
  set strung {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} {
      continue
    }
    set run [list [$inst getName]]
    set next [single_load $inst]
    while {$next ne "" && [string match *rebuffer* [$next getName]]} {
      lappend run [$next getName]
      set next [single_load $next]
    }
    if {[llength $run] >= 4} {
      lappend strung {*}$run
    }
  }
  set strung [lsort -unique $strung]
  puts "removing [llength $strung] rebuffer cells strung in series"
  # with an empty list remove_buffers would strip every buffer, the clock tree too
  if {[llength $strung]} {
    remove_buffers {*}$strung
  }
  return [llength $strung]
}
