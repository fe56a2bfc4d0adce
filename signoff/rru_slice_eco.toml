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
except = ['_23935_', '_23940_', '_23944_', '_23973_', '_24132_', '_24223_', '_24538_', '_24601_',
          '_24664_', '_24666_', '_24674_', '_24682_', '_24778_', '_24785_', '_25787_', '_25928_',
          '_25950_', '_26264_', '_26267_', '_26453_', '_26603_', '_26728_', '_26769_', '_26865_',
          '_26877_', '_26956_', '_26987_', '_27057_', '_27186_', '_27523_', '_27596_', '_27615_',
          '_27655_', '_27953_', '_28010_', '_28086_', '_28263_', '_28283_', '_28301_', '_28358_',
          '_28464_', '_28512_', '_28532_', '_28734_', '_28839_', '_29126_', '_29127_', '_29142_',
          '_29199_', '_29224_', '_29225_', '_29254_', '_29265_', '_29266_', '_29425_', '_29437_',
          '_29482_', '_29729_', '_29872_', '_30125_', '_32165_', '_32179_', '_32209_', '_32219_',
          '_32255_', '_32262_', '_32285_', '_32320_', '_32328_', '_32329_', '_32357_', '_32447_',
          '_32451_', '_32475_', '_32566_', '_32821_', '_32976_', '_33056_', 'hold7202', 'hold7206',
          'hold7224', 'hold7225', 'hold7227', 'hold7229', 'hold7230', 'hold7267', 'hold7886',
          'hold9168', 'hold9346', 'hold9351', 'hold9447', 'hold9453', 'hold9469', 'hold9484',
          'hold9517', 'hold9531', 'hold9543', 'hold9551', 'load_slew8433', 'rebuffer1060',
          'rebuffer1106', 'rebuffer1122', 'rebuffer1758', 'rebuffer2136', 'rebuffer2162',
          'rebuffer2165', 'rebuffer2169', 'rebuffer2171', 'rebuffer2172', 'rebuffer2241',
          'rebuffer2278', 'rebuffer2292', 'rebuffer2301', 'rebuffer2307', 'rebuffer2353',
          'rebuffer2820', 'rebuffer2848', 'rebuffer2867', 'rebuffer2950', 'rebuffer2975',
          'rebuffer3002', 'rebuffer3032', 'rebuffer3052', 'rebuffer3080', 'rebuffer3122',
          'rebuffer3141', 'rebuffer3143', 'rebuffer3198', 'rebuffer3201', 'rebuffer3202',
          'rebuffer3275', 'rebuffer3369', 'rebuffer3385', 'rebuffer3414', 'rebuffer3541',
          'rebuffer3606', 'rebuffer3614', 'rebuffer3736', 'rebuffer3744', 'rebuffer3754',
          'rebuffer3837', 'rebuffer3920', 'rebuffer3958', 'rebuffer3966', 'rebuffer3998',
          'rebuffer4074', 'rebuffer4126', 'rebuffer4169', 'rebuffer4178', 'rebuffer4191',
          'rebuffer4264', 'rebuffer4304', 'rebuffer4534', 'rebuffer4535', 'rebuffer4536',
          'rebuffer4563', 'rebuffer4571', 'rebuffer4630', 'rebuffer4654', 'rebuffer4666',
          'rebuffer4680', 'rebuffer4726', 'rebuffer4781', 'rebuffer4787', 'rebuffer4935',
          'rebuffer4938', 'rebuffer4939', 'rebuffer5415', 'rebuffer5453', 'rebuffer5478',
          'rebuffer5502', 'rebuffer5511', 'rebuffer5525', 'rebuffer5755', 'rebuffer5764',
          'rebuffer5785', 'rebuffer6137', 'rebuffer6174', 'rebuffer8543', 'rebuffer8548',
          'rebuffer8565', 'rebuffer8570', 'rebuffer8577', 'rebuffer8582', 'rebuffer8612',
          'rebuffer8642', 'rebuffer8649', 'rebuffer8659', 'rebuffer8684', 'rebuffer8722',
          'rebuffer8723', 'rebuffer8724', 'rebuffer8778', 'rebuffer8795', 'rebuffer8798',
          'rebuffer8802', 'rebuffer8819', 'rebuffer8836', 'rebuffer8846', 'rebuffer8850',
          'rebuffer8861', 'rebuffer9055', 'rebuffer9056', 'rebuffer9059', 'rebuffer9071',
          'rebuffer9085', 'rebuffer9136', 'rebuffer9139', 'rebuffer9161', 'remap4973', 'remap5387',
          'remap5397', 'remap5561', 'remap5568', 'remap5618', 'remap5619', 'remap5645', 'remap6074',
          'u_ingress.take_addr\[41\]$_DFFE_PP_', 'u_pick.pick_half$_DFF_P_',
          'u_pick.pick_line\[2\]$_DFF_P_', 'u_pick.pick_line\[3\]$_DFF_P_',
          'u_pick.pick_line\[5\]$_DFF_P_', 'u_pick.pick_line\[6\]$_DFF_P_']
reason = "the 224 cells that the ECO's timing repair (flow/rru_slice_eco/repair.tcl) resized (202) or the legalizer moved, each by at most 2.98 um; the list is the placement comparison of the frozen check on the release 1.3 layout"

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
