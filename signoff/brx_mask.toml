include = "signoff/brx.limits.toml"
design = "designs/brx_mask$bench.json"

# the bench of release 1.1, unchanged, on the patched RTL: -D bench=_release11
[vars]
bench = ""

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
synth = "build/brx_mask/synth.v"
odb = "build/brx_mask/final.odb"
gds = "build/brx_mask/final.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched into chains 16 to 23 by the flow after synthesis, and the ECO stitches each mask register into the chain of its nearest clk_core register (chains 19 and 20)"

# drivers and loads of every port as the constraints set them, and 4.2 ns of its clock for a port that
# no budget above names (scan and reset ports)
[[timing.port]]
name = "*"
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings, in the order in which they are matched
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_count[4]", "u_ingress.read_gray", "u_ingress.write_count[4]", "u_ingress.write_gray", "u_register_file.core_ack", "u_register_file.core_request", "u_register_file.drained", "u_register_file.enable", "u_register_file.sample_accept", "u_user_state.ready"]
reason = "the ingress FIFO's Gray pointers (whose top bit is that of the binary count) and the level flags of the register port's four-phase handshake, each through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_chn_n", "rst_cfg_n", "u_clock_reset.u_sync_cfg.stage2", "u_clock_reset.u_sync_chn.stage2"]
reason = "every reset, and every synchronized reset taken into another domain, reaches that domain through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.write_q", "u_register_file.wdata_q", "u_register_file.addr_q", "u_register_file.core_rdata"]
reason = "the register port's direction, address and data are held from the request until the acknowledge, and are taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.word"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["u_register_file.gain_track0", "u_register_file.gain_track1", "u_register_file.formats", "u_register_file.train_cores"]
reason = "configuration registers, which are written only while the block is disabled and drained, so they do not change while the core reads them"

# the views that the chip reads, committed, against those that the run builds
[[rebuilt]]
committed = "views/brx_mask/*.lef"
built = "build/views/brx_mask/*.lef"

[[rebuilt]]
committed = "views/brx_mask/*.lib"
built = "build/views/brx_mask/*.lib"

[[rebuilt]]
committed = "views/brx_mask/*.sdc"
built = "build/views/brx_mask/*.sdc"

# The ECO starts from release 1.1's routed top. Fill cells are taken out under the new cells and
# put back, and are not compared.
[frozen]
start = "build/brx/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 0
