set corner $::env(ABSTRACT_CORNER)
set views $::env(ABSTRACT_DIR)
read_db $::env(BUILD_DIR)/final.odb
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# write_timing_model counts the clock ports' driving cell into every arc, so the views are
# written from the constraints less set_driving_cell
set ::clock_tree_built 1
set source [open $::env(FUNC_SDC)]
set view_sdc $views/abstract_$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

# each corner's parasitics, capacitance scaled as sign-off scales it
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(BUILD_DIR)/[expr {$corner eq "typ" ? "final.spef" : "final_$corner.spef"}]
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# One corner a session, so that each view keeps its own clock-to-output. The model leaves out the
# constraints' derates (one written without them is identical), so the chip's own derates apply.
write_timing_model -library_name brx_$corner -cell_name brx $views/brx_$corner.lib

# mean arrival of each functional clock at the top's own registers, which the chip balances against
set latency [open $views/clock_latency_$corner.txt w]
foreach clock {clk_core clk_chn clk_cfg} {
  puts $latency "$clock [mean_clock_arrival $clock]"
}
close $latency

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/brx.lef
}
