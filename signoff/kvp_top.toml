# ==================================================================
# kvp_top.toml    Projector top level sign-off configuration
# ==================================================================

include = "signoff/kvp_top.limits.toml"
design  = "designs/kvp_top.json"

# ctrl_clk is clk divided by two at the source, rising edges aligned
related_clocks = [["clk", "ctrl_clk"]]

[files]
synth = "build/kvp_top/synth.v"
odb   = "build/kvp_top/final.odb"
gds   = "build/kvp_top/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kvp_top.sdc", "constraints/kvp_top_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvp_top_shift.sdc", "constraints/kvp_top_scan.sdc"]

# ------------------------------------------------------------------
# Projection slices and memories
# ------------------------------------------------------------------

[[macro]]
name = "kvp_slice"
lef  = "build/kvp_slice/views/kvp_slice.lef"
gds  = "build/kvp_slice/final.gds"
lib  = { slow = "build/kvp_slice/views/kvp_slice_ss.lib", fast = "build/kvp_slice/views/kvp_slice_ff.lib", typical = "build/kvp_slice/views/kvp_slice_tt.lib" }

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
# Register interface bits without state
# ------------------------------------------------------------------

# Responses are OKAY or SLVERR only. Read data bits that neither the ID
# value nor a STATUS or PAGE_MAP field sets read 0.
[[allow]]
what   = "constant_output"
names  = [
  "s_axil_bresp[0]", "s_axil_rresp[0]", "s_axil_rdata[5]", "s_axil_rdata[6]", "s_axil_rdata[7]", "s_axil_rdata[8]",
  "s_axil_rdata[9]", "s_axil_rdata[10]", "s_axil_rdata[11]", "s_axil_rdata[13]", "s_axil_rdata[15]", "s_axil_rdata[16]",
  "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[26]", "s_axil_rdata[28]", "s_axil_rdata[29]"
]
reason = "reserved register bits read 0 and responses are OKAY or SLVERR (interface section 6.1)"

# STATUS uses write bits 4:0 and PAGE_MAP bits 31 and 2:0.
[[allow]]
what   = "unread_input"
names  = [
  "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]",
  "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
  "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]",
  "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
  "s_axil_wdata[29]", "s_axil_wdata[30]"
]
reason = "reserved register bits are ignored on write (interface section 6.1)"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan"

# ------------------------------------------------------------------
# Scan ports in functional mode, half their clock's period each way
# ------------------------------------------------------------------

# The first entry that matches a port binds it, so chain 3, which
# shifts on ctrl_clk, comes ahead of the patterns for the clk chains.
[[timing.port]]
name      = "scan_in[3]"
modes     = ["func"]
input_ns  = [0.0, 0.889]

[[timing.port]]
name      = "scan_out[3]"
modes     = ["func"]
output_ns = [0.0, 0.889]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.4445]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4445]
