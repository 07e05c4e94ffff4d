# Wire and via parasitics for each corner, as sign-off extracts them: the kit's resistance for
# each cut, and capacitance scaled by the corner's factor (max RC at slow, min RC at fast).
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set ::cut_resistance_ohm {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# the platform's per-micron values, read from its own script so that nothing is copied
proc platform_rc {} {
  set layers {}
  set wires {}
  set source [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $source] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      dict set layers $layer [list $r $c]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
      dict set wires $kind [list $r $c]
    }
  }
  close $source
  if {[dict size $layers] < 4 || [dict size $wires] != 2} {
    error "setRC.tcl of the platform has no layer or wire values that this script can read"
  }
  return [list $layers $wires]
}

# Values fitted to a level's extracted wires replace the platform's on the layers and wire classes
# that they name (resistance in kohm/um, capacitance in pF/um at nominal, so the corner factors
# apply to them as to the platform's). The table is written by flow/scripts/fit_rc.py (make fit-rc
# LEVEL=name) from the level's final database and its nominal SPEF.
set ::fitted_rc {
  brx {Metal2 {4.54539e-04 1.32677e-04} Metal3 {4.41901e-04 1.64889e-04} Metal4 {4.38237e-04 1.18275e-04} Metal5 {4.40505e-04 2.00729e-04} signal {1.63809e-03 1.68968e-04} clock {1.97994e-03 1.41155e-04}}
}

proc corner_rc {{values fitted}} {
  lassign [platform_rc] layers wires
  if {$values ni {fitted platform}} {
    error "corner_rc takes fitted or platform, not $values"
  }
  if {$values eq "fitted" && [dict exists $::fitted_rc $::env(DESIGN_NAME)]} {
    dict for {name rc} [dict get $::fitted_rc $::env(DESIGN_NAME)] {
      if {$name in {signal clock}} {
        dict set wires $name $rc
      } else {
        dict set layers $name $rc
      }
    }
    puts "wire values fitted for $::env(DESIGN_NAME) over the platform's"
  }
  foreach name [sta::scenes] {
    if {![dict exists $::corner_cap_scale $name]} {
      error "no capacitance factor for corner $name"
    }
    set scale [dict get $::corner_cap_scale $name]
    dict for {layer rc} $layers {
      lassign $rc r c
      set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
    }
    dict for {kind rc} $wires {
      lassign $rc r c
      set_wire_rc -corner $name -$kind -resistance $r -capacitance [expr {$c * $scale}]
    }
    # resistance in the libraries' unit, kilohms
    dict for {cut ohms} $::cut_resistance_ohm {
      set_layer_rc -corner $name -via $cut -resistance [expr {$ohms / 1000.0}]
    }
  }
}
