# In shift mode scan_clk reaches each domain's tree through that domain's clock mux. In run S3 the
# clk_core leaves sat 4.7 ns behind scan_clk, past the trunk and the partitions' trees, and those
# of clk_chn and clk_cfg 1.7 ns behind it: 160 flops between domains missed hold by up to 2.4 ns,
# the output ports by 1.4 ns, and the port registers lay 1.95 ns apart. Delay cells on the
# scan_clk input of the clk_chn and clk_cfg muxes bring their leaves to the clk_core leaves'
# latency; functional mode never selects that input.
set ::clock_tree_built 1
set ::other_mode shift
set stage_input $::env(BUILD_DIR)/tree.odb
source flow/scripts/load_corners.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
utl::teeStringBegin
read_sdc $::env(SHIFT_SDC)
if {[regexp {not found|no valid objects} [utl::teeStringEnd]]} {
  error "$::env(SHIFT_SDC) names objects that the netlist does not have"
}
set_propagated_clock [all_clocks]
source flow/scripts/balance_brx.tcl

# scan_clk's input buffer drives the three muxes' inputs over the width of the die
set port_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
    puts "scan_clk input buffer [$inst getName] from [[$inst getMaster] getName] to sg13g2_buf_8"
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
}

# the clk_core leaves' latency in shift, from the partitions' clock pins
set target [partition_target scan_clk]

foreach name $::env(SHIFT_BALANCE) {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "no clock mux $name"
  }
  set tree [[$mux findITerm X] getNet]
  set label [lindex [split $name .] end-1]
  delay_ahead [$mux findITerm A1] ${label}_shift [list mean_leaf_latency $tree] $target 20
}
detailed_placement
check_placement -verbose
write_db $::env(BUILD_DIR)/tree.odb
