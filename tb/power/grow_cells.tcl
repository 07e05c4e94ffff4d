read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_16]

# a tenth of the core in added buffers, more than the tree and repair allowance leaves room for
set count [expr {int(0.1 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master "grown_$index"
}
puts "added $count sg13g2_buf_16"
write_db $::env(STAGE_OUTPUT)
