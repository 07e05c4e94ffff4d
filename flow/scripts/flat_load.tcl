# The top's netlist with the partition's netlist in its four copies, one corner, the parasitics of
# each level and the mode's constraints. A warning from any step is kept as a problem.

# Run a command at the top level, echo what it printed and keep its warnings as problems.
proc checked {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "$what: $message"
  }
  foreach line [regexp -all -inline -line {^Warning.*$} $output] {
    lappend ::problems "$what: $line"
  }
  return $output
}

# One corner. The partition's netlist is read first and its Liberty view is left out, so that the
# four copies resolve to the netlist.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
checked "netlist" {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design brx
}

set partitions {0 1 2 3}
foreach k $partitions {
  set instance [get_cells -quiet u_channel$k]
  if {![llength $instance] || [get_property $instance ref_name] ne "eq_channel" || ![get_property $instance is_hierarchical]} {
    lappend problems "netlist: u_channel$k is not an instance of the partition's netlist"
  }
}

# parasitics of the top and of each copy, which must cover every driver
if {[llength $top_spef]} {
  checked "top parasitics" { read_spef $top_spef }
} else {
  lappend problems "parasitics: none given for the top"
}
if {[llength $partition_spef]} {
  foreach k $partitions {
    checked "u_channel$k parasitics" { read_spef -path u_channel$k $partition_spef }
  }
} else {
  lappend problems "parasitics: none given for the partitions"
}

# A driver without a load has no wire to extract, so it is listed and left out of the count.
set annotation [checked "annotation" { report_parasitic_annotation }]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  lappend problems "annotation: report_parasitic_annotation gave no count"
} else {
  if {$unannotated && $unannotated <= 1000} {
    set listed [checked "annotation" { report_parasitic_annotation -report_unannotated }]
    set names {}
    regexp {unannotated drivers\.\n(.*)Found} $listed -> names
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]} {
        puts "no load, so no parasitics: $name"
        incr unannotated -1
      }
    }
  }
  if {$unannotated || $partial} {
    lappend problems "annotation: $unannotated drivers have no parasitics and $partial have only some"
  }
}

# constraints of the mode as after the tree
set ::clock_tree_built 1
checked "constraints" { read_sdc $::env(FLAT_SDC) }
set_propagated_clock [all_clocks]

# the functional clocks are asynchronous, so every search would warn that they share no period
suppress_msg 1010
