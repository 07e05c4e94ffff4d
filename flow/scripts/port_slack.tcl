set start [clock seconds]
set corner $::env(PORT_SLACK_CORNER)
set checks $::env(PORT_SLACK_CHECKS)
set rows {}
set problems {}

file delete $::env(PORT_SLACK_TABLE)

proc finish {} {
  set channel [open $::env(PORT_SLACK_TABLE) w]
  foreach row $::rows {
    puts $channel [join $row \t]
  }
  foreach problem $::problems {
    puts $channel "FAIL\t$problem"
    puts "FAIL $problem"
  }
  close $channel
  puts "$::corner: [expr {[clock seconds] - $::start}] s"
  exit [expr {[llength $::problems] > 0}]
}

# Run a step at the top level and echo what it printed. A warning is kept as a problem, and an
# error ends the session.
proc checked {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    lappend ::problems "$::corner $what: $message"
    finish
  }
  foreach line [regexp -all -inline -line {^Warning.*$} $output] {
    lappend ::problems "$::corner $what: $line"
  }
  return $output
}

# inputs
set netlist $::env(PORT_SLACK_NETLIST)
set spef $::env(PORT_SLACK_SPEF)
set sdc $::env(PORT_SLACK_SDC)
set missing [lmap name [list {*}$::env(PORT_SLACK_CELLS) {*}$::env(PORT_SLACK_MACROS) $netlist $spef $sdc] {
  expr {[file readable $name] ? [continue] : $name}
}]
if {[llength $missing]} {
  lappend problems "$corner: cannot read [join $missing {, }]"
  finish
}

# The partitions and SRAMs are timed by their Liberty views, as in sign-off's own sessions.
foreach library $::env(PORT_SLACK_CELLS) {
  checked "liberty" { read_liberty $library }
}
set macro_cells {}
foreach library $::env(PORT_SLACK_MACROS) {
  set known [get_libs *]
  checked "liberty" { read_liberty $library }
  foreach added [get_libs *] {
    if {$added ni $known} {
      lappend macro_cells {*}[lmap cell [get_lib_cells [get_name $added]/*] { get_name $cell }]
    }
  }
}
checked "netlist" {
  read_verilog $netlist
  link_design brx
}

# The parasitics must be read ahead of the constraints, because at_mean_arrival picks each
# budget's reference register from the propagated clock arrivals when the SDC is read.
checked "parasitics" { read_spef $spef }
set annotation [checked "annotation" { report_parasitic_annotation }]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
  lappend problems "$corner annotation: report_parasitic_annotation gave no count"
} elseif {$unannotated || $partial} {
  set listed [checked "annotation" { report_parasitic_annotation -report_unannotated }]
  set names {}
  regexp {unannotated drivers\.\n(.*)Found} $listed -> names
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? [sta::find_net $name] : [$pin net]}]
    if {$net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unannotated -1
    }
  }
  if {$unannotated || $partial} {
    lappend problems "$corner annotation: $unannotated loaded drivers have no parasitics and $partial have only some"
  }
}

# Sign-off's openroad session leaves the SRAM and partition clock pins out of the mean arrival,
# because their LEF masters are blocks. sta reads no LEF, so the helper's list of macros is set
# here whenever the SDC sources the helper.
proc macros_known {command code result operation} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::clock_arrival::macros {} [list return $::macro_cells]
  }
}
trace add execution source leave macros_known

set ::clock_tree_built 1
checked "constraints" { read_sdc $sdc }
set_propagated_clock [all_clocks]

# analysis as in sign-off's sessions
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the functional clocks are asynchronous, so every search would warn that they share no period
suppress_msg 1010

# mean arrival and reference register of each budget clock
foreach clock {clk_core clk_chn clk_cfg} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    lappend problems "$corner constraints: [llength $chosen] reference registers for $clock"
    continue
  }
  lappend rows [list arrival $clock $corner [format %.3f [mean_clock_arrival $clock]] [lindex [split [lindex $chosen 0] ,] 1]]
}

# port groups of the Liberty budget check
set groups {
  in_* {in_*}
  out_* {out_*}
  cfg_* {cfg_*}
  scan {scan_in* scan_out*}
}

# worst path from the ports or to them over every path group, with the pin at its other end
proc worst_end {side ports min_max} {
  if {![llength $ports]} {
    return {}
  }
  set worst {}
  foreach end [find_timing_paths -$side $ports -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    set ends [list [[[$end path] start_path] pin] [$end pin]]
    lassign [expr {$side eq "from" ? $ends : [lreverse $ends]}] port far
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $port] [get_full_name $far] [$end check_role]]
    }
  }
  return $worst
}

set paths $::env(PORT_SLACK_PATHS)
close [open $paths w]
foreach {group patterns} $groups {
  set ports [get_ports -quiet $patterns]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  foreach check $checks {
    set min_max [dict get {setup max hold min} $check]
    set worst {}
    foreach side {from to} side_ports [list $inputs $outputs] {
      set found [worst_end $side $side_ports $min_max]
      if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
        set worst $found
        set worst_side $side
      }
    }
    if {![llength $worst]} {
      lappend problems "$group $corner $check: no path from or to the group's [llength $ports] ports"
      continue
    }
    lassign $worst slack port far role
    lappend rows [list slack $group $corner $check [format %.3f $slack] $port $far $role]
    puts [format "%-6s %-5s %-6s %8.3f  %-16s %s (%s)" $group $corner $check $slack $port $far $role]
    report_checks -$worst_side [get_ports $port] -path_delay $min_max -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 >> $paths
  }
}

finish
