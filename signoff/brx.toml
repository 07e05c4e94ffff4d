include = "signoff/brx.limits.toml"
design = "designs/brx.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "eq_channel"
lef = "build/eq_channel/final/eq_channel.lef"
gds = "build/eq_channel/final.gds"
lib = { slow = "build/eq_channel/final/eq_channel_slow.lib", typical = "build/eq_channel/final/eq_channel_typ.lib", fast = "build/eq_channel/final/eq_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/brx_shift.sdc"]

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched into chains 16 to 23 by the flow after synthesis"

# drivers and loads of every port as the constraints set them, and 4.2 ns of its clock for a port that
# no budget above names (scan and reset ports)
[[timing.port]]
name = "*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20
