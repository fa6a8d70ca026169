# the ECO design of the slice: the locked limits, and the landing points of the top's grid for the IR-drop check that flow/landings.py writes
include = ["signoff/cfe_slice.limits.toml", "signoff/cfe_slice.landings.toml"]
design = "designs/cfe_slice_eco.json"

[files]
synth = "build/eco/cfe_slice/synth.v"
def = "build/eco/cfe_slice/final.def"
gds = "build/eco/cfe_slice/final.gds"

# the closed slice: one master for all eight placements, so its outline, pins and pin order stay
[frozen]
start = "build/cfe_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the cells that the change removes, each by name (none while no change is pending); every other
# cell of the closed slice, spare cells included, keeps its place
except = []
reason = "a change is taken on the closed slice's routed database; the top and its grid are built on this outline and these pins, and the memories keep their places"

# at most 3% of the slice's standard cells move (requirements, late change)
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / placed_cells"
max = 3.0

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
