# Set-up of a stage that edits a routed database. Its detailed routing stops after 8 passes: on
# the rebuilt top's first ECO round it was down to three Metal2 spacing violations by the fourth
# pass and spent another forty-odd without changing them (run S13).
proc edit_setup {} {
  uplevel #0 {
    source flow/scripts/routing.tcl
    source flow/scripts/extract.tcl
    routing_layers
    rename detailed_route detailed_route_full
    proc detailed_route {args} {
      detailed_route_full {*}$args -droute_end_iter 8
    }
  }
}

# The parasitics of each corner, then the constraints of a mode. Sign-off reads them in this
# order, and the port budgets' reference register is chosen by its clock arrival at the time the
# constraints are read.
proc read_timing {base mode} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_$corner.spef
  }
  if {$mode eq "func"} {
    read_constraints
  } else {
    utl::teeStringBegin
    read_sdc $::env(SHIFT_SDC)
    if {[regexp {not found|no valid objects} [utl::teeStringEnd]]} {
      error "$::env(SHIFT_SDC) names objects that the netlist does not have"
    }
  }
  set_propagated_clock [all_clocks]
}

# Wires of nets that a detailed routing pass on a routed database must leave alone: they stand in
# as special wiring, which the router takes as an obstacle and does not route, and are put back
# unchanged after it.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      set box [$item getBox]
      set point [$shape cget -point]
      if {[$item isVia]} {
        set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
        lappend shapes [list via [$via getName] [$point getX] [$point getY] $via]
      } else {
        lappend shapes [list wire [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$shape cget -layer]]
      }
    }
  }
  return $shapes
}

proc geometry {nets} {
  set shapes {}
  foreach net $nets {
    dict set shapes [$net getName] [lsort [lmap shape [wire_shapes $net] {lrange $shape 0 end-1}]]
  }
  return $shapes
}

proc protect {nets} {
  set held {}
  foreach net $nets {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind name x y via
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind name x1 y1 x2 y2 layer
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
    }
    set wire [$net getWire]
    $wire detach
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      $iterm disconnect
    }
    $net setSpecial
    lappend held $net $wire $pins
  }
  return $held
}

proc release {held} {
  foreach {net wire pins} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    $wire attach $net
  }
}

# Nets with a non-default rule: the clock trunk and the tree's upper nets.
proc rule_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Legalizes only the cells that are not in the list, which stay where they are.
proc legalize_new {kept} {
  set locked {}
  foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Detailed routing of a routed database, with the nets that have a non-default rule held as
# special wiring. A port's net is not held, since the router stops on a port whose net it cannot
# route (DRT-0222) and crashes on a port without a net. Returns the held nets whose wires changed.
proc route_held {report rule_nets before {skip {}}} {
  set held_nets {}
  foreach net $rule_nets {
    if {[$net getName] ni $skip && ![llength [$net getBTerms]]} {
      lappend held_nets $net
    }
  }
  set held [protect $held_nets]
  puts "$report: [llength $held_nets] nets with a non-default rule held as special wiring in detailed routing"
  detail_route $report
  release $held

  set after [geometry $rule_nets]
  set changed {}
  dict for {name shapes} $before {
    if {$name ni $skip && $shapes ne [dict get $after $name]} {
      lappend changed $name
    }
  }
  return $changed
}
