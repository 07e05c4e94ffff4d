set design $::env(VIEW_DESIGN)
set corners $::env(VIEW_CORNERS)

# inputs
set inputs [list $::env(VIEW_NETLIST) $::env(VIEW_FLOW_SDC)]
foreach corner $corners {
  lappend inputs {*}$::env(VIEW_CELLS_$corner) {*}$::env(VIEW_MACROS_$corner) $::env(VIEW_SPEF_$corner)
}
set missing [lmap name $inputs { expr {[file readable $name] ? [continue] : $name} }]
if {[llength $missing]} {
  puts "FAIL cannot read [join $missing {, }]"
  exit 1
}

# Run a command, echo what it printed and keep its warnings as problems.
set problems {}
proc checked {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    puts "FAIL $what: $message"
    exit 1
  }
  foreach line [regexp -all -inline -line {^Warning.*$} $output] {
    lappend ::problems "$what: $line"
  }
}

# all three corners in one session, so that the reference pin is the register nearest the mean
# arrival at every corner
define_corners {*}$corners
set macro_cells {}
foreach corner $corners {
  checked "liberty" {
    foreach library $::env(VIEW_CELLS_$corner) {
      read_liberty -corner $corner $library
    }
  }
  foreach library $::env(VIEW_MACROS_$corner) {
    set known [get_libs *]
    checked "liberty" { read_liberty -corner $corner $library }
    foreach added [get_libs *] {
      if {$added ni $known} {
        lappend macro_cells {*}[lmap cell [get_lib_cells [get_name $added]/*] { get_name $cell }]
      }
    }
  }
}
set macro_cells [lsort -unique $macro_cells]

checked "netlist" {
  read_verilog $::env(VIEW_NETLIST)
  link_design $design
}
foreach corner $corners {
  checked "$corner parasitics" { read_spef -corner $corner $::env(VIEW_SPEF_$corner) }
}

# Sign-off's openroad session leaves SRAM and partition clock pins out of the mean arrival because
# their LEF masters are blocks. sta has no LEF, so the helper's list of macros is filled in here,
# each time an SDC sources the helper.
proc macros_known {command code result operation} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::clock_arrival::macros {} [list return $::macro_cells]
  }
}
trace add execution source leave macros_known

# the mode's constraints as after the tree
set ::clock_tree_built 1
checked "constraints" { read_sdc $::env(VIEW_FLOW_SDC) }
set chosen [lsort [array names ::clock_arrival::chosen]]
if {![llength $chosen]} {
  lappend problems "constraints: at_mean_arrival chose no reference pin"
}
foreach key $chosen {
  lassign [split $key ,] clock pin
  set means [lmap corner $corners { format "%s %.3f" $corner [mean_clock_arrival $clock $corner] }]
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set rising [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]
  set arrivals [lmap corner $corners { format "%s %.3f" $corner [sta::time_sta_ui [dict get $rising $corner]] }]
  puts "$clock: mean arrival [join $means {, }] ns; reference pin $pin at [join $arrivals {, }] ns"
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  exit 1
}
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "written $::env(VIEW_SDC)"
