# ============================================================================
# rru_slice_one_slice.toml  slice power and IR at one beat per cycle
# ============================================================================

include = "signoff/rru_slice.limits.toml"
design  = "designs/rru_slice_one_slice.json"

[files]
synth = "build/rru_slice/1_synth.v"
def   = "build/rru_slice/6_final.def"
gds   = "build/rru_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rru_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rru_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the slice, shared by all eight instances
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["in_*", "alloc_*", "cfg_crit_first", "core_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = ["in_credit*", "err_*"]
modes     = ["func"]
output_ns = [0.0, 0.35]

# ret_ready passes a hold buffer at the top as well as its port buffer
[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.62]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_ns   = [0.0, 4.4]
output_ns  = [0.0, 4.4]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships no model of the bank and a register file model with other
# pins than its Liberty, so both use the project's own.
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
workload = "test=one_slice"
