include = "signoff/eq_channel.limits.toml"
design = "designs/eq_channel.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the bench builds the whole top around the partition, so the top's SRAM needs its model here too
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/eq_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/eq_channel_shift.sdc"]

[files]
synth = "build/eq_channel/synth.v"
odb = "build/eq_channel/final.odb"
gds = "build/eq_channel/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into four chains by the flow after synthesis"

# partition port budgets: half the clk_core period on each side of the boundary, and in shift half
# the scan_clk period; the top's drivers and loads stand in for the partition's neighbours
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["burst_header"]
reason = "the channel counts the three header words by position, so burst_header is read only by the assertion that checks both agree"

# the views that the top and the chip read, committed, against those that the run builds
[[rebuilt]]
committed = "views/eq_channel/*.lef"
built = "build/views/eq_channel/*.lef"

[[rebuilt]]
committed = "views/eq_channel/*.lib"
built = "build/views/eq_channel/*.lib"

[[rebuilt]]
committed = "views/eq_channel/*.sdc"
built = "build/views/eq_channel/*.sdc"
