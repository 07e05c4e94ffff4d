# The partition's abstract carries no antenna values, so a net crossing its edge could break the
# rule unseen. A diode stands beside each of its inputs and beside each gate that it drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc place_diode {iterm x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master partition_diode_$diode_count]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setLocation [expr {round($x / 480.0) * 480}] [expr {round($y / 3780.0) * 3780}]
  $diode setPlacementStatus PLACED
  incr diode_count
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "eq_channel"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      place_diode $iterm [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$box yMin] - 3780}]
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $load $x $y
        }
      }
    }
  }
}
puts "$diode_count diodes at the partitions' edges"
global_connect
detailed_placement
