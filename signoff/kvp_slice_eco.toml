# ==================================================================
# kvp_slice_eco.toml    Projection slice sign-off, ECO revision
# ==================================================================

include = "signoff/kvp_slice.limits.toml"
design  = "designs/kvp_slice_eco.json"

[files]
synth = "build/kvp_slice_eco/synth.v"
odb   = "build/kvp_slice_eco/final.odb"
gds   = "build/kvp_slice_eco/final.gds"

# ------------------------------------------------------------------
# ECO on the routed base
# ------------------------------------------------------------------

# Placement holds the macros too, since no start cell may move.
[frozen]
start = "build/kvp_slice/final.odb"
keep  = ["clock_tree", "pins", "outline", "placement"]

[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 250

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

# ------------------------------------------------------------------
# Port budgets, derived from the top's floorplan in the slice SDC
# ------------------------------------------------------------------

# Weight lane, from its own register in the spine
[[timing.port]]
name      = "wgt_data*"
modes     = ["func"]
input_ns  = [0.0, 0.300]

# Broadcast from one spine register to all eight slices
[[timing.port]]
name      = "wgt_valid"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "wgt_addr*"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "opd_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.650]

# Partial sums to the first reduction stage
[[timing.port]]
name      = "psum_*"
modes     = ["func"]
output_ns = [0.0, 0.450]

# Scan ports in functional mode, half the period each way
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.4445]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4445]

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
