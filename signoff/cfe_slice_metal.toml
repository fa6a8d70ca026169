# the metal-only change of the slice, the rehearsal's edit list on the spare cells: the locked limits, and the landing points of the top's grid for the IR-drop check that flow/landings.py writes
include = ["signoff/cfe_slice.limits.toml", "signoff/cfe_slice.landings.toml"]
design = "designs/cfe_slice.json"

[files]
synth = "build/cfe_slice/synth.v"
def = "build/metal/cfe_slice/final.def"
gds = "build/metal/cfe_slice/final.gds"

# the closed slice: every cell, fill and spares included, keeps its master and place, so the base layers
# keep their masks; the outline, pins and pin order stay for the top; the logic differs from the closed
# netlist only by the rehearsal's buffer and inverter pair
[frozen]
start = "build/cfe_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "logic"]
reason = "a metal-only change rewires spare cells on the closed slice's routed database and changes only wires and vias"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/cfe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cfe_slice.sdc"]

# band registers on both sides; the derivation is in the physical plan, section "Port budgets"
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"
