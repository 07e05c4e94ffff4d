# routed length by layer and extracted capacitance of the clk_core trunk nets
set database $::env(TRUNK_DB)
set spef $::env(TRUNK_SPEF)
foreach name [list $database $spef] {
  if {![file readable $name]} {
    puts "FAIL cannot read $name"
    exit 1
  }
}
read_db $database
source flow/scripts/route_edit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set patterns {clk_core_trunk_* clk_core_h_* clk_core_tap_dispatch* clk_core_gated_*}
set nets {}
foreach net [$block getNets] {
  foreach pattern $patterns {
    if {[string match $pattern [$net getName]]} {
      lappend nets $net
      break
    }
  }
}
if {![llength $nets]} {
  puts "FAIL no trunk net in $database"
  exit 1
}

# total capacitance of each net from the SPEF, in pF
set names [lmap net $nets {$net getName}]
set total {}
set unit 1.0
set source [open $spef]
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (PF|FF)} $line -> value kind]} {
    set unit [expr {$kind eq "FF" ? $value / 1000.0 : $value}]
  } elseif {[regexp {^\*NAME_MAP} $line]} {
    set mapped 1
  } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [info exists mapped] && ![info exists done_map]} {
    set map(*$index) $name
  } elseif {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> key cap]} {
    set done_map 1
    set name [expr {[info exists map($key)] ? $map($key) : $key}]
    if {$name in $names} {
      dict set total $name [expr {$cap * $unit}]
    }
  }
}
close $source

set report [open $::env(TRUNK_REPORT) w]
set header [format "%-26s %-8s %-34s %10s %10s %12s" net rule "length by layer (um)" "length" "cap (pF)" "cap (fF/um)"]
puts $report $header
set status 0
foreach net $nets {
  set name [$net getName]
  set lengths {}
  if {[$net getWire] eq "NULL"} {
    puts $report "FAIL $name has no routed wire"
    set status 1
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "wire"} {
      set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      dict set lengths $layer [expr {$before + max($x2 - $x1, $y2 - $y1) / double($dbu)}]
    }
  }
  set sum [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {![dict exists $total $name]} {
    puts $report "FAIL $name is not in $spef"
    set status 1
    continue
  }
  set cap [dict get $total $name]
  set layers [join [lmap {layer length} $lengths {format "%s %.0f" $layer $length}] ", "]
  set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "default" : [[$net getNonDefaultRule] getName]}]
  puts $report [format "%-26s %-8s %-34s %10.1f %10.4f %12.3f" $name $rule $layers $sum $cap [expr {$cap * 1000.0 / $sum}]]
}
close $report
set text [read [set handle [open $::env(TRUNK_REPORT)]]]
close $handle
puts -nonewline $text
exit $status
