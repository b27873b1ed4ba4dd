# ==================================================================
# kvp_slice.toml    Projection slice sign-off configuration
# ==================================================================

include = "signoff/kvp_slice.limits.toml"
design  = "designs/kvp_slice.json"

[files]
synth = "build/kvp_slice/synth.v"
odb   = "build/kvp_slice/final.odb"
gds   = "build/kvp_slice/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kvp_slice.sdc", "constraints/kvp_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvp_slice_shift.sdc", "constraints/kvp_slice_scan.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan"
