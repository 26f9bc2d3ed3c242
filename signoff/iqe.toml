# ============================================================================
# iqe.toml
# Sign-off configuration of the iqe block
# ============================================================================

include = "signoff/iqe.limits.toml"
design  = "design.json"

[files]
synth = "build/iqe/1_synth/iqe.v"
def   = "build/iqe/6_final/iqe.def"
gds   = "build/iqe/6_final/iqe.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/iqe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqe_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan swaps flops for scan flops and placement stitches them; the RTL ties scan_out low"
