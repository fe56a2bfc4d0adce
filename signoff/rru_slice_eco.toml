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
except = ['_23050_', '_23054_', '_23072_', '_23110_', '_23138_', '_23196_', '_23268_', '_23271_',
          '_23307_', '_23316_', '_23452_', '_23500_', '_23625_', '_23755_', '_23769_', '_24789_',
          '_24898_', '_25263_', '_25506_', '_25647_', '_25708_', '_25724_', '_25957_', '_26096_',
          '_26098_', '_27331_', '_27576_', '_28142_', '_28149_', '_28153_', '_28234_', '_28245_',
          '_28265_', '_28279_', '_28285_', '_28303_', '_28462_', '_28469_', '_28486_', '_28505_',
          '_28578_', '_28592_', '_28901_', '_29122_', '_29154_', '_31049_', 'rebuffer1184',
          'rebuffer1232', 'rebuffer1245', 'rebuffer1618', 'rebuffer1815', 'rebuffer1844',
          'rebuffer1850', 'rebuffer1969', 'rebuffer1977', 'rebuffer1994', 'rebuffer2013',
          'rebuffer2060', 'rebuffer2090', 'rebuffer2097', 'rebuffer2110', 'rebuffer2127',
          'rebuffer2139', 'rebuffer2140', 'rebuffer2141', 'rebuffer2148', 'rebuffer2230',
          'rebuffer2252', 'rebuffer2317', 'rebuffer2326', 'rebuffer2341', 'rebuffer2662',
          'rebuffer2683', 'rebuffer2703', 'rebuffer2731', 'rebuffer2735', 'rebuffer2769',
          'rebuffer2795', 'rebuffer2811', 'rebuffer2873', 'rebuffer2905', 'rebuffer2909',
          'rebuffer2914', 'rebuffer2922', 'rebuffer2927', 'rebuffer2929', 'rebuffer2943',
          'rebuffer2986', 'rebuffer3000', 'rebuffer3014', 'rebuffer3039', 'rebuffer3134',
          'rebuffer3147', 'rebuffer3312', 'rebuffer3387', 'rebuffer3388', 'rebuffer3410',
          'rebuffer3417', 'rebuffer3421', 'rebuffer3426', 'rebuffer3448', 'rebuffer3604',
          'rebuffer3612', 'rebuffer3614', 'rebuffer3835', 'rebuffer3883', 'rebuffer3937',
          'rebuffer3965', 'rebuffer3968', 'rebuffer3977', 'rebuffer4019', 'rebuffer4049',
          'rebuffer4063', 'rebuffer4093', 'rebuffer4105', 'rebuffer4150', 'rebuffer4163',
          'rebuffer4286', 'rebuffer4729', 'rebuffer4744', 'rebuffer4808', 'rebuffer8270',
          'rebuffer8278', 'rebuffer8280', 'rebuffer8283', 'rebuffer8320', 'rebuffer8325',
          'rebuffer8347', 'rebuffer8388', 'rebuffer8392', 'rebuffer8419', 'rebuffer8421',
          'rebuffer8425', 'rebuffer8458', 'rebuffer8470', 'rebuffer8473', 'rebuffer8495',
          'rebuffer8497', 'rebuffer8501', 'rebuffer8505', 'rebuffer8507', 'rebuffer8528',
          'rebuffer8531', 'rebuffer8534', 'rebuffer8538', 'rebuffer8539', 'rebuffer8542',
          'rebuffer8543', 'rebuffer8545', 'remap4323', 'remap4334', 'remap4354', 'remap4400',
          'remap4595', 'remap4606', 'remap4687', 'remap4698', 'remap4702', 'remap8560',
          'remap8569', 'remap8570', 'remap8580', 'remap8674', 'remap8678',
          'u_ingress.sector_data\[257\]$_DFF_P_', 'u_ingress.sector_data\[375\]$_DFF_P_',
          'u_line_state.link\[86\]\[3\]$_DFFE_PP_', 'u_pick.pick_line\[3\]$_DFF_P_',
          'u_pick.pick_line\[5\]$_DFF_P_', 'u_tag_a.u_ram_3636']
reason = "the 170 cells that the legalizer moved, each by at most 2.32 um, in the two rounds of the ECO's timing repair (flow/rru_slice_eco/repair.tcl): 150 that the repair resized and 20 of their neighbours of unchanged size; the list is the placement comparison of the frozen check on the release 1.1 layout"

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
