# Clock-tree delay procedures shared by the levels' balance scripts: the registers below a tree
# net, their mean latency at the slow corner, and delay cells inserted below a driver until its
# leaves reach a target.
proc leaf_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend names {*}[leaf_names [$output getNet]]
        }
      }
    } else {
      lappend names [string map {\\ {}} [$inst getName]]
    }
  }
  return $names
}

proc mean_leaf_latency {net} {
  set wanted {}
  foreach name [leaf_names $net] {
    dict set wanted $name 1
  }
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[dict exists $wanted [string map {\\ {}} [sta::get_full_name [$pin instance]]]] && [dict exists $corners slow]} {
        set total [expr {$total + [dict get $corners slow]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "no leaves found below [$net getName]"
  }
  return [expr {$total / $count * 1e9}]
}

# a delay cell sized to what is still short, with its output net, at a location
proc delay_cell {name short location} {
  set block [ord::get_db_block]
  set master [expr {$short > 0.6 ? "sg13g2_dlygate4sd3_1" : ($short > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return [list $cell $net]
}

# On a routed database the parasitics are extracted and stay as read (::clock_delay_estimate 0),
# and a measure other than the leaves' mean can be given as a command prefix that takes the net.
set ::clock_delay_estimate 1

proc delay_below {driver target label {measure mean_leaf_latency}} {
  set output [$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
  set step 0
  while {1} {
    if {$::clock_delay_estimate} {
      estimate_parasitics -placement
    }
    set mean [{*}$measure [$output getNet]]
    set short [expr {$target - $mean}]
    puts [format "%s: leaf mean %.3f ns, target %.3f ns, %.3f ns short" $label $mean $target $short]
    if {$short < 0.06 || $step >= 16} {
      break
    }
    lassign [delay_cell ${label}_delay_$step $short [$driver getLocation]] cell net
    set previous [$output getNet]
    $output disconnect
    $output connect $net
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $previous
    set output [$cell findITerm X]
    incr step
  }
}

# delay cells between an input pin and the net that fed it, until what the measure returns
# reaches the target
proc delay_ahead {input label measure target {limit 8}} {
  set inst [$input getInst]
  for {set step 0} {1} {incr step} {
    if {$::clock_delay_estimate} {
      estimate_parasitics -placement
    }
    set value [{*}$measure]
    set short [expr {$target - $value}]
    puts [format "%s: %.3f ns, target %.3f ns, %.3f ns short" $label $value $target $short]
    if {$short < 0.06} {
      return
    }
    if {$step >= $limit} {
      error "$label: still [format %.3f $short] ns short after $limit delay cells"
    }
    lassign [delay_cell ${label}_delay_$step $short [$inst getLocation]] cell net
    set previous [$input getNet]
    $input disconnect
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $net
    $input connect $net
  }
}
