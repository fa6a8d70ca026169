# the locked limits, and the bump feed points for the IR-drop check that flow/bumps.py writes
include = ["signoff/cfe_top.limits.toml", "signoff/cfe_top.bumps.toml"]
design = "design.json"
# eight slices and the band: every tool gets three times its usual time
patience = 3

[files]
synth = "build/cfe_top/synth.v"
def = "build/cfe_top/final.def"
gds = "build/cfe_top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "cfe_slice"
lef = "build/cfe_slice/views/cfe_slice.lef"
gds = "build/cfe_slice/final.gds"
lib = { slow = "build/cfe_slice/views/cfe_slice_SS.lib", typical = "build/cfe_slice/views/cfe_slice_TT.lib", fast = "build/cfe_slice/views/cfe_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/cfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cfe_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the band's registers are stitched by location after global placement, behind the slices on chains 0 to 7 and alone on chains 8 and 9"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage"]
modes = ["func", "shift"]
reason = "rst_n is asynchronous at the pin; u_reset synchronizes it in the clk domain and band registers carry it on"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.core_ack", "u_bridge.run", "idle", "u_reset.center_ready_q[2]"]
reason = "the bridge's request and acknowledge, the run bit, the idle flag and the core reset status cross between clk and hclk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_data", "u_bridge.hold_address", "u_bridge.hold_run", "u_bridge.hold_table"]
reason = "held in hclk while the request is high; the clk side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_ok"]
reason = "held in clk while the acknowledge is high; the hclk side reads it only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the bridge tells a transfer by HTRANS[1] alone: BUSY is taken as IDLE and SEQ as NONSEQ, which an AHB-Lite slave may do"
