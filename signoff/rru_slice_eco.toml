# ============================================================================
# rru_slice_eco.toml  sign-off configuration of the slice's bank map ECO
# ============================================================================

include = "signoff/rru_slice.limits.toml"
design  = "designs/rru_slice_eco.json"

# The netlist synthesized from the patched RTL is the reference of the
# equivalence check.
[files]
synth = "build/eco/rru_slice/1_synth.v"
def   = "build/eco/rru_slice/6_eco.def"
gds   = "build/eco/rru_slice/6_eco.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# The ECO is laid out on the signed-off slice, whose ports, pin shapes, pin
# order and outline it keeps, so that all eight instances take it. No placed
# cell of the start may move or go: the command's cells_moved and
# cells_added are the ECO's figures.
[frozen]
start = "build/rru_slice/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
except = ['_23460_', '_23465_', '_23497_', '_23499_', '_23501_', '_23653_', '_23660_', '_23688_',
          '_24954_', '_24981_', '_24982_', '_24988_', '_25218_', '_25269_', '_25276_', '_25283_',
          '_25287_', '_28985_', '_31300_', '_31308_', 'hold8825', 'hold9044', 'rebuffer1756',
          'rebuffer1766', 'rebuffer2751', 'rebuffer2762', 'rebuffer2767', 'rebuffer2771',
          'rebuffer2878', 'rebuffer2899', 'rebuffer3396', 'rebuffer3690', 'rebuffer3744',
          'rebuffer3806', 'rebuffer3890', 'rebuffer3915', 'rebuffer3916', 'rebuffer3925',
          'rebuffer3937', 'rebuffer3939', 'rebuffer5174', 'rebuffer5394', 'rebuffer5410',
          'rebuffer5437', 'rebuffer5440', 'rebuffer5952', 'rebuffer6112', 'rebuffer6135',
          'rebuffer6319', 'rebuffer6323', 'rebuffer6325', 'rebuffer6399', 'rebuffer6400',
          'rebuffer950', 'remap5607', 'remap5631', 'remap5877', 'remap6279',
          'u_ingress.take_addr\[43\]$_DFFE_PP_', 'u_pick.pick_half$_DFF_P_',
          'u_pick.pick_line\[3\]$_DFF_P_', 'u_pick.pick_line\[5\]$_DFF_P_']
reason = "the 62 cells that the ECO's timing repair (flow/rru_slice_eco/repair.tcl) resized and the legalizer moved, each by at most 1.73 um; the list is the placement comparison of the frozen check on the release 1.3 layout"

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
workload = "test=workload"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_stride_sectors_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_head_latency_cycles"
max    = 13
