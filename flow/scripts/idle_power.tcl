read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(POWER_SDC)

# parasitics: extracted on a routed database, estimated from placement before that
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set parasitics [sta::redirect_string_end]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The clocks are removed, because power analysis gives every pin of a defined clock the clock's
# full rate whatever the trace says. Gated and stopped clocks then count at their traced rate.
delete_clock [all_clocks]

# The SAIF reader takes no slash in a name, so hierarchical instance names take a double
# underscore in the trace and here alike. Names that the tree builder made from net names hold
# the slash escaped.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} {
    continue
  }
  if {![$inst rename [string map {\\/ __ / __} $name]]} {
    error "instance $name cannot be renamed, its new name is taken"
  }
  incr renamed
}

read_saif -scope top $::env(POWER_SAIF)

# annotated pins
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]

# design power by group, and each macro's own
sta::redirect_string_begin
report_power -format json -digits 6
set groups [sta::redirect_string_end]

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
sta::redirect_string_begin
report_power -format json -digits 6 -instances [get_cells $macros]
set macro_power [sta::redirect_string_end]

set clock_port [get_ports -quiet clk_core]
set report [open $::env(POWER_REPORT) w]
puts $report "== renamed\n$renamed"
puts $report "== nets\n[llength [[ord::get_db_block] getNets]]"
puts $report "== parasitics\n$parasitics"
puts $report "== clock\n[expr {$clock_port eq "" ? "none" : [get_property $clock_port activity]}]"
puts $report "== annotation\n$annotation"
puts $report "== groups\n$groups"
puts $report "== macros\n$macro_power"
close $report
