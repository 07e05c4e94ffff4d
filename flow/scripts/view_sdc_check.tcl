set design $::env(VIEW_DESIGN)
set label "$design $::env(VIEW_MODE)"
set view $::env(VIEW_SDC)

# inputs
set inputs [list {*}$::env(VIEW_LIBS) $::env(VIEW_NETLIST) $view]
set missing [lmap name $inputs { expr {[file readable $name] ? [continue] : $name} }]
if {[llength $missing]} {
  puts "FAIL $label: cannot read [join $missing {, }]"
  exit 1
}

# Run a command and return what it printed; a Tcl error ends the check. checked also keeps its
# warnings as problems.
set problems {}
proc captured {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    puts "FAIL $::label: $what stopped: [string trim $message]"
    exit 1
  }
  return $output
}

proc checked {what script} {
  set output [captured $what $script]
  foreach line [regexp -all -inline -line {^Warning.*$} $output] {
    lappend ::problems "$what: $line"
  }
}

# the block as a chip's timing tool reads it: Liberty, netlist and the view constraints alone
checked "liberty" {
  foreach library $::env(VIEW_LIBS) {
    read_liberty $library
  }
}
checked "netlist" {
  read_verilog $::env(VIEW_NETLIST)
  link_design $design
}
checked "read_sdc" { read_sdc $view }

# what the file holds
set source [open $view]
set text [read $source]
close $source
set commands {}
foreach command [regexp -all -inline -line {^[a-z_]+} $text] {
  dict incr commands $command
}
puts "$label: $view holds [join [lmap {command count} $commands { list $count $command }] {, }]"
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $references]} {
  lappend problems "no input or output delay has a reference pin, so no budget counts from the mean arrival"
}
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  set clocks [concat {*}[lmap pin [get_pins -quiet $name] { lmap clock [get_property $pin clocks] { get_name $clock } }]]
  if {![llength $clocks]} {
    lappend problems "reference pin $name carries no clock"
    continue
  }
  puts "$label: reference pin $name, clocked by [join $clocks {, }]"
}

proc edges {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# An input that case analysis keeps from every register, clock and output, such as the clock pin
# that the mode's clock muxes do not select, needs no input delay.
proc blocked {port} {
  set waiting [$port vertices]
  while {[llength $waiting]} {
    set waiting [lassign $waiting vertex]
    set pin [$vertex pin]
    if {[incr seen($vertex)] > 1 || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {$pin ne $port && [$pin is_top_level_port] || [sta::is_clock $pin]} {
      return 0
    }
    set onward [edges [$vertex out_edge_iterator]]
    foreach edge [concat [edges [$vertex in_edge_iterator]] $onward] {
      if {[$edge role] ni {wire combinational}} {
        return 0
      }
    }
    foreach edge $onward {
      if {[$edge sim_timing_sense] ne "none"} {
        lappend waiting [$edge to]
      }
    }
  }
  return 1
}

# unconstrained endpoints and inputs without a delay; every line of the report must be a heading
# or a name under it
set report [captured "check_setup" { check_setup -verbose -unconstrained_endpoints -no_input_delay }]
set kind ""
set stated {endpoints 0 inputs 0}
set listed {endpoints 0 inputs 0}
set blocked_inputs {}
set loose {endpoints {} inputs {}}
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (unconstrained endpoints?|input ports? missing set_input_delay)\.$} $line -> count what]} {
    set kind [expr {[string match input* $what] ? "inputs" : "endpoints"}]
    dict incr stated $kind $count
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    dict incr listed $kind
    set pin [sta::find_pin $name]
    if {$kind eq "inputs" && $pin ne "NULL" && [blocked $pin]} {
      lappend blocked_inputs $name
    } else {
      dict lappend loose $kind $name
    }
  } elseif {[string trim $line] ne ""} {
    lappend problems "check_setup: unexpected line: $line"
  }
}
foreach {kind words} {endpoints "unconstrained endpoints" inputs "inputs without an input delay"} {
  if {[dict get $listed $kind] != [dict get $stated $kind]} {
    lappend problems "check_setup: [dict get $stated $kind] $words stated, [dict get $listed $kind] listed"
  }
  set names [dict get $loose $kind]
  if {[llength $names]} {
    lappend problems "[llength $names] $words, such as [join [lrange $names 0 4] {, }]"
  }
}
puts "$label: check_setup, inputs without a delay that case analysis blocks:\
  [expr {[llength $blocked_inputs] ? [join $blocked_inputs {, }] : "none"}]"

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $label: $problem"
  }
  exit 1
}
puts "PASS $label: read alone with no warning, every endpoint and input constrained"
