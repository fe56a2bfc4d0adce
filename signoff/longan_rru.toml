# ============================================================================
# longan_rru.toml  sign-off configuration of the top level
# ============================================================================

include  = "signoff/longan_rru.limits.toml"
design   = "designs/longan_rru.json"
patience = 4

[files]
synth = "build/longan_rru/1_synth.v"
def   = "build/longan_rru/6_final.def"
gds   = "build/longan_rru/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/longan_rru.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/longan_rru.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "rru_slice"
lef  = "build/rru_slice/views/rru_slice.lef"
gds  = "build/rru_slice/6_final.gds"
lib  = { slow = "build/rru_slice/views/rru_slice_SS.lib", fast = "build/rru_slice/views/rru_slice_FF.lib", typical = "build/rru_slice/views/rru_slice_TT.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
