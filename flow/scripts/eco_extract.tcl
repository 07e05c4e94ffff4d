# The routed database's parasitics for the ECO, in a session of their own: extraction changes the
# router's patches in the database that it reads, and detailed routing in the same session then
# stops on non-orthogonal wires (DRT-1010).
set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/scripts/load_corners.tcl

# A net that shares its name with an instance (the trunk's nets and the tree's delay cells) is not
# found when its SPEF is read back, and the trunk went untimed in run E1's ECO. Such nets take the
# names that the final stage gives them, and the round works on the renamed copy.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: $renamed nets renamed apart from their instances"
write_db $::env(BUILD_DIR)/eco_input_$::env(ECO_ROUND).odb

source flow/scripts/extract.tcl
extract_corner_spefs $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)

# the slow corner with a tenth more capacitance, against which the ECO sizes drivers, so that
# what their new routing adds stays within the limits
set source [open $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)_slow.spef]
set target [open $::env(BUILD_DIR)/eco_before_$::env(ECO_ROUND)_margin.spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT ([0-9.]+) PF$} $line -> unit]} {
    set line "*C_UNIT [expr {$unit * 1.1}] PF"
    set scaled 1
  }
  puts $target $line
}
close $source
close $target
if {!$scaled} {
  error "eco_before_$::env(ECO_ROUND)_slow.spef has no C_UNIT line to scale"
}
