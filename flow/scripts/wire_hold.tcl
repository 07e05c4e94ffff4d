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
