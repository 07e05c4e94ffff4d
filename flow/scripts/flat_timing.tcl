set problems {}
set start [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

proc finish {lines} {
  set channel [open $::env(FLAT_TABLE) w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  puts "[expr {[clock seconds] - $::start}] s"
}

# inputs
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC) \
  {*}$partition_spef {*}$top_spef]
set missing [lmap name $inputs { expr {[file readable $name] ? [continue] : $name} }]
if {[llength $missing]} {
  finish [list "mode $mode, corner $corner" "FAIL cannot read [join $missing {, }]"]
  exit 1
}

source flow/scripts/flat_load.tcl

# endpoints without a constraint and registers without a clock
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unchecked [sta::redirect_string_end]
puts -nonewline $unchecked
foreach line [regexp -all -inline -line {^Warning.*$} $unchecked] {
  lappend problems "check_setup: $line"
}

# Worst slack of every clock and check, then the endpoints below the limit, which also bring in
# paths that end on no clock. A check is named for its role, so that paths bounded by
# set_max_delay count with the setup checks of their clock.
proc check_of {end} {
  regexp {setup|hold|recovery|removal} [$end check_role] check
  return [expr {[info exists check] ? $check : [$end check_role]}]
}

proc clock_of {end} {
  set clock [$end target_clk]
  return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

set worst {}
foreach clock [all_clocks] {
  foreach end [find_timing_paths -to $clock -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set key [list [clock_of $end] [check_of $end]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}

set limit $::env(FLAT_SLACK_LIMIT)
set failing {}
foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
  set slack [sta::time_sta_ui [$end slack]]
  if {$slack >= $limit} continue
  set key [list [clock_of $end] [check_of $end]]
  set pin [get_full_name [$end pin]]
  if {![dict exists $failing $key $pin] || $slack < [dict get $failing $key $pin]} {
    dict set failing $key $pin $slack
  }
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}

# The worst paths that cross a partition's boundary. A later search frees the path ends, so
# only their figures are kept.
set boundary [get_pins [lmap k $partitions { string cat u_channel$k/* }]]
foreach min_max {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    set crossing($min_max) [list [check_of $end] [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}
report_checks -through $boundary -path_delay min_max -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min_max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} \
  -digits 3 >> $::env(FLAT_PATHS)

# every endpoint below the limit, worst first
set channel [open $::env(FLAT_PATHS) a]
dict for {key pins} $failing {
  puts $channel "\n[join $key { }]: [dict size $pins] endpoints below $limit ns"
  foreach {pin slack} [lsort -stride 2 -index 1 -real $pins] {
    puts $channel [format "%9.3f  %s" $slack $pin]
  }
}
close $channel

# table
set lines [list "mode $mode, corner $corner" [format "%-12s %-10s %9s %11s %8s" clock check "worst ns" "total ns" failing]]
set failed 0
foreach key [lsort [dict keys $worst]] {
  lassign $key clock check
  set total 0.0
  set count 0
  if {[dict exists $failing $key]} {
    set count [dict size [dict get $failing $key]]
    foreach slack [dict values [dict get $failing $key]] {
      set total [expr {$total + min($slack, 0.0)}]
    }
    set failed 1
  }
  lappend lines [format "%-12s %-10s %9.3f %11.3f %8d" $clock $check [dict get $worst $key] $total $count]
}
foreach min_max {max min} {
  if {[info exists crossing($min_max)]} {
    lassign $crossing($min_max) check slack pin
    lappend lines [format "%-12s %-10s %9.3f   worst path across a partition boundary, to %s" boundary $check $slack $pin]
  } else {
    lappend problems "boundary: no $min_max path crosses a partition's boundary"
  }
}
if {![dict size $worst]} {
  lappend problems "slack: no path was timed"
}
if {$failed} {
  lappend lines "FAIL slack below $limit ns, paths in $::env(FLAT_PATHS)"
}
foreach problem $problems {
  lappend lines "FAIL $problem"
}
finish $lines
if {$failed || [llength $problems]} {
  exit 1
}
