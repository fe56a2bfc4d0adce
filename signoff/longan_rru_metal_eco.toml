# ============================================================================
# longan_rru_metal_eco.toml  sign-off configuration of the metal-only ECO
# ============================================================================

include  = "signoff/longan_rru.limits.toml"
design   = "designs/longan_rru_metal_eco.json"
patience = 4

# The patched register port, synthesized with the block's own settings, is
# the reference of the equivalence check.
[files]
synth = "build/metal_eco/longan_rru/1_synth.v"
def   = "build/metal_eco/longan_rru/9_metal.def"
gds   = "build/metal_eco/longan_rru/9_metal.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# The change is wired through spare cells of the base layers. The start is
# the block's routed DEF, which the bank map ECO left as it was.
[frozen]
start = "build/longan_rru/8_final.def"
keep  = ["base_layers", "pins", "pin_order", "outline", "ports"]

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

# The block is laid out with a copy of the slice's abstract whose M5 pins are
# opened to the strip, made by flow/longan_rru/slice_lef.py from the slice's
# own view. The obstruction of the slice's view covers its pins.
[[macro]]
name   = "rru_slice"
lef    = "build/eco/longan_rru/slice/rru_slice.lef"
gds    = "build/eco/rru_slice/6_eco.gds"
lib    = { slow = "build/eco/rru_slice/views/rru_slice_ss.lib", fast = "build/eco/rru_slice/views/rru_slice_ff.lib", typical = "build/eco/rru_slice/views/rru_slice_tt.lib" }
report = "build/signoff/rru_slice_eco/report.json"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/sram_models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
          "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]",
          "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
          "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
          "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
          "ahb_hwdata[31]"]
reason = "all accesses are word accesses decoded from haddr[11:2] and htrans[1], and CTRL holds one writable bit, so the low address bits, the size, htrans[0] and hwdata[31:1] are not used"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_regs.ctrl_crit_first", "u_ahb_regs.request", "u_ahb_regs.acknowledge_core"]
reason = "CTRL.CRIT_FIRST and the counter request cross to core_clk, and the counter acknowledge to fab_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.counter_index", "u_ahb_regs.counter_write"]
to     = ["u_ahb_regs.held_count", "u_ahb_regs.count_clear"]
reason = "the counter index and write flag are held while the request is high, and the core side loads the held count or clears a counter only on the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.held_count"]
to     = ["u_ahb_regs.counter_data"]
reason = "the held count is stable from before the acknowledge rises until the request falls, and the fabric side reads it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset port asserts the core reset synchronizer, which releases it on core_clk"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset_sync.stage1", "u_fab_reset_sync.stage2"]
modes  = ["func"]
reason = "the fabric reset port asserts the fabric reset synchronizer, which releases it on fab_clk"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2"]
to     = ["u_ahb_regs.u_core_ready_sync.stage1"]
reason = "the fabric side sees the core reset state (STATUS.CORE_READY) through a two-flop synchronizer"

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

# Supply enters through a flip-chip bump array over the whole block, with
# each rail's bumps on a square lattice of 40 um, the two lattices offset by
# 20 um in x and y, and the first VDD bump 10 um in from the south-west
# corner, so that both rails have bumps within 22 um of the flit datapath at
# the west end. Every bump whose 16 um pad lies on the die is given as
# points on the M9 straps of its own net under the pad, 4 um apart along
# each strap. The pitch is derived in the block's layout run record.
[power]
workload = "test=workload"

# Generated by scripts/bumps.py from the outline and M9 straps of the final
# DEF: run make bumps-top after either changes, and never edit by hand.
# make check-bumps-top fails while the lists differ from the layout.
# bumps begin
sources.VDD = [
  ["M9", 28.8, 22.77], ["M9", 28.8, 26.77], ["M9", 28.8, 30.77], ["M9", 28.8, 34.77],
  ["M9", 72.0, 22.77], ["M9", 72.0, 26.77], ["M9", 72.0, 30.77], ["M9", 72.0, 34.77],
  ["M9", 104.4, 22.77], ["M9", 104.4, 26.77], ["M9", 104.4, 30.77], ["M9", 104.4, 34.77],
  ["M9", 115.2, 22.77], ["M9", 115.2, 26.77], ["M9", 115.2, 30.77], ["M9", 115.2, 34.77],
  ["M9", 147.6, 22.77], ["M9", 147.6, 26.77], ["M9", 147.6, 30.77], ["M9", 147.6, 34.77],
  ["M9", 190.8, 22.77], ["M9", 190.8, 26.77], ["M9", 190.8, 30.77], ["M9", 190.8, 34.77],
  ["M9", 223.2, 22.77], ["M9", 223.2, 26.77], ["M9", 223.2, 30.77], ["M9", 223.2, 34.77],
  ["M9", 234.0, 22.77], ["M9", 234.0, 26.77], ["M9", 234.0, 30.77], ["M9", 234.0, 34.77],
  ["M9", 266.4, 22.77], ["M9", 266.4, 26.77], ["M9", 266.4, 30.77], ["M9", 266.4, 34.77],
  ["M9", 277.2, 22.77], ["M9", 277.2, 26.77], ["M9", 277.2, 30.77], ["M9", 277.2, 34.77],
  ["M9", 309.6, 22.77], ["M9", 309.6, 26.77], ["M9", 309.6, 30.77], ["M9", 309.6, 34.77],
  ["M9", 342.0, 22.77], ["M9", 342.0, 26.77], ["M9", 342.0, 30.77], ["M9", 342.0, 34.77],
  ["M9", 352.8, 22.77], ["M9", 352.8, 26.77], ["M9", 352.8, 30.77], ["M9", 352.8, 34.77],
  ["M9", 385.2, 22.77], ["M9", 385.2, 26.77], ["M9", 385.2, 30.77], ["M9", 385.2, 34.77],
  ["M9", 396.0, 22.77], ["M9", 396.0, 26.77], ["M9", 396.0, 30.77], ["M9", 396.0, 34.77],
  ["M9", 428.4, 22.77], ["M9", 428.4, 26.77], ["M9", 428.4, 30.77], ["M9", 428.4, 34.77],
  ["M9", 471.6, 22.77], ["M9", 471.6, 26.77], ["M9", 471.6, 30.77], ["M9", 471.6, 34.77],
  ["M9", 504.0, 22.77], ["M9", 504.0, 26.77], ["M9", 504.0, 30.77], ["M9", 504.0, 34.77],
  ["M9", 514.8, 22.77], ["M9", 514.8, 26.77], ["M9", 514.8, 30.77], ["M9", 514.8, 34.77],
  ["M9", 547.2, 22.77], ["M9", 547.2, 26.77], ["M9", 547.2, 30.77], ["M9", 547.2, 34.77],
  ["M9", 558.0, 22.77], ["M9", 558.0, 26.77], ["M9", 558.0, 30.77], ["M9", 558.0, 34.77],
  ["M9", 590.4, 22.77], ["M9", 590.4, 26.77], ["M9", 590.4, 30.77], ["M9", 590.4, 34.77],
  ["M9", 622.8, 22.77], ["M9", 622.8, 26.77], ["M9", 622.8, 30.77], ["M9", 622.8, 34.77],
  ["M9", 633.6, 22.77], ["M9", 633.6, 26.77], ["M9", 633.6, 30.77], ["M9", 633.6, 34.77],
  ["M9", 28.8, 62.77], ["M9", 28.8, 66.77], ["M9", 28.8, 70.77], ["M9", 28.8, 74.77],
  ["M9", 72.0, 62.77], ["M9", 72.0, 66.77], ["M9", 72.0, 70.77], ["M9", 72.0, 74.77],
  ["M9", 104.4, 62.77], ["M9", 104.4, 66.77], ["M9", 104.4, 70.77], ["M9", 104.4, 74.77],
  ["M9", 115.2, 62.77], ["M9", 115.2, 66.77], ["M9", 115.2, 70.77], ["M9", 115.2, 74.77],
  ["M9", 147.6, 62.77], ["M9", 147.6, 66.77], ["M9", 147.6, 70.77], ["M9", 147.6, 74.77],
  ["M9", 190.8, 62.77], ["M9", 190.8, 66.77], ["M9", 190.8, 70.77], ["M9", 190.8, 74.77],
  ["M9", 223.2, 62.77], ["M9", 223.2, 66.77], ["M9", 223.2, 70.77], ["M9", 223.2, 74.77],
  ["M9", 234.0, 62.77], ["M9", 234.0, 66.77], ["M9", 234.0, 70.77], ["M9", 234.0, 74.77],
  ["M9", 266.4, 62.77], ["M9", 266.4, 66.77], ["M9", 266.4, 70.77], ["M9", 266.4, 74.77],
  ["M9", 277.2, 62.77], ["M9", 277.2, 66.77], ["M9", 277.2, 70.77], ["M9", 277.2, 74.77],
  ["M9", 309.6, 62.77], ["M9", 309.6, 66.77], ["M9", 309.6, 70.77], ["M9", 309.6, 74.77],
  ["M9", 342.0, 62.77], ["M9", 342.0, 66.77], ["M9", 342.0, 70.77], ["M9", 342.0, 74.77],
  ["M9", 352.8, 62.77], ["M9", 352.8, 66.77], ["M9", 352.8, 70.77], ["M9", 352.8, 74.77],
  ["M9", 385.2, 62.77], ["M9", 385.2, 66.77], ["M9", 385.2, 70.77], ["M9", 385.2, 74.77],
  ["M9", 396.0, 62.77], ["M9", 396.0, 66.77], ["M9", 396.0, 70.77], ["M9", 396.0, 74.77],
  ["M9", 428.4, 62.77], ["M9", 428.4, 66.77], ["M9", 428.4, 70.77], ["M9", 428.4, 74.77],
  ["M9", 471.6, 62.77], ["M9", 471.6, 66.77], ["M9", 471.6, 70.77], ["M9", 471.6, 74.77],
  ["M9", 504.0, 62.77], ["M9", 504.0, 66.77], ["M9", 504.0, 70.77], ["M9", 504.0, 74.77],
  ["M9", 514.8, 62.77], ["M9", 514.8, 66.77], ["M9", 514.8, 70.77], ["M9", 514.8, 74.77],
  ["M9", 547.2, 62.77], ["M9", 547.2, 66.77], ["M9", 547.2, 70.77], ["M9", 547.2, 74.77],
  ["M9", 558.0, 62.77], ["M9", 558.0, 66.77], ["M9", 558.0, 70.77], ["M9", 558.0, 74.77],
  ["M9", 590.4, 62.77], ["M9", 590.4, 66.77], ["M9", 590.4, 70.77], ["M9", 590.4, 74.77],
  ["M9", 622.8, 62.77], ["M9", 622.8, 66.77], ["M9", 622.8, 70.77], ["M9", 622.8, 74.77],
  ["M9", 633.6, 62.77], ["M9", 633.6, 66.77], ["M9", 633.6, 70.77], ["M9", 633.6, 74.77],
  ["M9", 28.8, 102.77], ["M9", 28.8, 106.77], ["M9", 28.8, 110.77], ["M9", 28.8, 114.77],
  ["M9", 72.0, 102.77], ["M9", 72.0, 106.77], ["M9", 72.0, 110.77], ["M9", 72.0, 114.77],
  ["M9", 104.4, 102.77], ["M9", 104.4, 106.77], ["M9", 104.4, 110.77], ["M9", 104.4, 114.77],
  ["M9", 115.2, 102.77], ["M9", 115.2, 106.77], ["M9", 115.2, 110.77], ["M9", 115.2, 114.77],
  ["M9", 147.6, 102.77], ["M9", 147.6, 106.77], ["M9", 147.6, 110.77], ["M9", 147.6, 114.77],
  ["M9", 190.8, 102.77], ["M9", 190.8, 106.77], ["M9", 190.8, 110.77], ["M9", 190.8, 114.77],
  ["M9", 223.2, 102.77], ["M9", 223.2, 106.77], ["M9", 223.2, 110.77], ["M9", 223.2, 114.77],
  ["M9", 234.0, 102.77], ["M9", 234.0, 106.77], ["M9", 234.0, 110.77], ["M9", 234.0, 114.77],
  ["M9", 266.4, 102.77], ["M9", 266.4, 106.77], ["M9", 266.4, 110.77], ["M9", 266.4, 114.77],
  ["M9", 277.2, 102.77], ["M9", 277.2, 106.77], ["M9", 277.2, 110.77], ["M9", 277.2, 114.77],
  ["M9", 309.6, 102.77], ["M9", 309.6, 106.77], ["M9", 309.6, 110.77], ["M9", 309.6, 114.77],
  ["M9", 342.0, 102.77], ["M9", 342.0, 106.77], ["M9", 342.0, 110.77], ["M9", 342.0, 114.77],
  ["M9", 352.8, 102.77], ["M9", 352.8, 106.77], ["M9", 352.8, 110.77], ["M9", 352.8, 114.77],
  ["M9", 385.2, 102.77], ["M9", 385.2, 106.77], ["M9", 385.2, 110.77], ["M9", 385.2, 114.77],
  ["M9", 396.0, 102.77], ["M9", 396.0, 106.77], ["M9", 396.0, 110.77], ["M9", 396.0, 114.77],
  ["M9", 428.4, 102.77], ["M9", 428.4, 106.77], ["M9", 428.4, 110.77], ["M9", 428.4, 114.77],
  ["M9", 471.6, 102.77], ["M9", 471.6, 106.77], ["M9", 471.6, 110.77], ["M9", 471.6, 114.77],
  ["M9", 504.0, 102.77], ["M9", 504.0, 106.77], ["M9", 504.0, 110.77], ["M9", 504.0, 114.77],
  ["M9", 514.8, 102.77], ["M9", 514.8, 106.77], ["M9", 514.8, 110.77], ["M9", 514.8, 114.77],
  ["M9", 547.2, 102.77], ["M9", 547.2, 106.77], ["M9", 547.2, 110.77], ["M9", 547.2, 114.77],
  ["M9", 558.0, 102.77], ["M9", 558.0, 106.77], ["M9", 558.0, 110.77], ["M9", 558.0, 114.77],
  ["M9", 590.4, 102.77], ["M9", 590.4, 106.77], ["M9", 590.4, 110.77], ["M9", 590.4, 114.77],
  ["M9", 622.8, 102.77], ["M9", 622.8, 106.77], ["M9", 622.8, 110.77], ["M9", 622.8, 114.77],
  ["M9", 633.6, 102.77], ["M9", 633.6, 106.77], ["M9", 633.6, 110.77], ["M9", 633.6, 114.77],
  ["M9", 28.8, 142.77], ["M9", 28.8, 146.77], ["M9", 28.8, 150.77], ["M9", 28.8, 154.77],
  ["M9", 72.0, 142.77], ["M9", 72.0, 146.77], ["M9", 72.0, 150.77], ["M9", 72.0, 154.77],
  ["M9", 104.4, 142.77], ["M9", 104.4, 146.77], ["M9", 104.4, 150.77], ["M9", 104.4, 154.77],
  ["M9", 115.2, 142.77], ["M9", 115.2, 146.77], ["M9", 115.2, 150.77], ["M9", 115.2, 154.77],
  ["M9", 147.6, 142.77], ["M9", 147.6, 146.77], ["M9", 147.6, 150.77], ["M9", 147.6, 154.77],
  ["M9", 190.8, 142.77], ["M9", 190.8, 146.77], ["M9", 190.8, 150.77], ["M9", 190.8, 154.77],
  ["M9", 223.2, 142.77], ["M9", 223.2, 146.77], ["M9", 223.2, 150.77], ["M9", 223.2, 154.77],
  ["M9", 234.0, 142.77], ["M9", 234.0, 146.77], ["M9", 234.0, 150.77], ["M9", 234.0, 154.77],
  ["M9", 266.4, 142.77], ["M9", 266.4, 146.77], ["M9", 266.4, 150.77], ["M9", 266.4, 154.77],
  ["M9", 277.2, 142.77], ["M9", 277.2, 146.77], ["M9", 277.2, 150.77], ["M9", 277.2, 154.77],
  ["M9", 309.6, 142.77], ["M9", 309.6, 146.77], ["M9", 309.6, 150.77], ["M9", 309.6, 154.77],
  ["M9", 342.0, 142.77], ["M9", 342.0, 146.77], ["M9", 342.0, 150.77], ["M9", 342.0, 154.77],
  ["M9", 352.8, 142.77], ["M9", 352.8, 146.77], ["M9", 352.8, 150.77], ["M9", 352.8, 154.77],
  ["M9", 385.2, 142.77], ["M9", 385.2, 146.77], ["M9", 385.2, 150.77], ["M9", 385.2, 154.77],
  ["M9", 396.0, 142.77], ["M9", 396.0, 146.77], ["M9", 396.0, 150.77], ["M9", 396.0, 154.77],
  ["M9", 428.4, 142.77], ["M9", 428.4, 146.77], ["M9", 428.4, 150.77], ["M9", 428.4, 154.77],
  ["M9", 471.6, 142.77], ["M9", 471.6, 146.77], ["M9", 471.6, 150.77], ["M9", 471.6, 154.77],
  ["M9", 504.0, 142.77], ["M9", 504.0, 146.77], ["M9", 504.0, 150.77], ["M9", 504.0, 154.77],
  ["M9", 514.8, 142.77], ["M9", 514.8, 146.77], ["M9", 514.8, 150.77], ["M9", 514.8, 154.77],
  ["M9", 547.2, 142.77], ["M9", 547.2, 146.77], ["M9", 547.2, 150.77], ["M9", 547.2, 154.77],
  ["M9", 558.0, 142.77], ["M9", 558.0, 146.77], ["M9", 558.0, 150.77], ["M9", 558.0, 154.77],
  ["M9", 590.4, 142.77], ["M9", 590.4, 146.77], ["M9", 590.4, 150.77], ["M9", 590.4, 154.77],
  ["M9", 622.8, 142.77], ["M9", 622.8, 146.77], ["M9", 622.8, 150.77], ["M9", 622.8, 154.77],
  ["M9", 633.6, 142.77], ["M9", 633.6, 146.77], ["M9", 633.6, 150.77], ["M9", 633.6, 154.77],
  ["M9", 28.8, 182.77], ["M9", 28.8, 186.77], ["M9", 28.8, 190.77], ["M9", 28.8, 194.77],
  ["M9", 72.0, 182.77], ["M9", 72.0, 186.77], ["M9", 72.0, 190.77], ["M9", 72.0, 194.77],
  ["M9", 104.4, 182.77], ["M9", 104.4, 186.77], ["M9", 104.4, 190.77], ["M9", 104.4, 194.77],
  ["M9", 115.2, 182.77], ["M9", 115.2, 186.77], ["M9", 115.2, 190.77], ["M9", 115.2, 194.77],
  ["M9", 147.6, 182.77], ["M9", 147.6, 186.77], ["M9", 147.6, 190.77], ["M9", 147.6, 194.77],
  ["M9", 190.8, 182.77], ["M9", 190.8, 186.77], ["M9", 190.8, 190.77], ["M9", 190.8, 194.77],
  ["M9", 223.2, 182.77], ["M9", 223.2, 186.77], ["M9", 223.2, 190.77], ["M9", 223.2, 194.77],
  ["M9", 234.0, 182.77], ["M9", 234.0, 186.77], ["M9", 234.0, 190.77], ["M9", 234.0, 194.77],
  ["M9", 266.4, 182.77], ["M9", 266.4, 186.77], ["M9", 266.4, 190.77], ["M9", 266.4, 194.77],
  ["M9", 277.2, 182.77], ["M9", 277.2, 186.77], ["M9", 277.2, 190.77], ["M9", 277.2, 194.77],
  ["M9", 309.6, 182.77], ["M9", 309.6, 186.77], ["M9", 309.6, 190.77], ["M9", 309.6, 194.77],
  ["M9", 342.0, 182.77], ["M9", 342.0, 186.77], ["M9", 342.0, 190.77], ["M9", 342.0, 194.77],
  ["M9", 352.8, 182.77], ["M9", 352.8, 186.77], ["M9", 352.8, 190.77], ["M9", 352.8, 194.77],
  ["M9", 385.2, 182.77], ["M9", 385.2, 186.77], ["M9", 385.2, 190.77], ["M9", 385.2, 194.77],
  ["M9", 396.0, 182.77], ["M9", 396.0, 186.77], ["M9", 396.0, 190.77], ["M9", 396.0, 194.77],
  ["M9", 428.4, 182.77], ["M9", 428.4, 186.77], ["M9", 428.4, 190.77], ["M9", 428.4, 194.77],
  ["M9", 471.6, 182.77], ["M9", 471.6, 186.77], ["M9", 471.6, 190.77], ["M9", 471.6, 194.77],
  ["M9", 504.0, 182.77], ["M9", 504.0, 186.77], ["M9", 504.0, 190.77], ["M9", 504.0, 194.77],
  ["M9", 514.8, 182.77], ["M9", 514.8, 186.77], ["M9", 514.8, 190.77], ["M9", 514.8, 194.77],
  ["M9", 547.2, 182.77], ["M9", 547.2, 186.77], ["M9", 547.2, 190.77], ["M9", 547.2, 194.77],
  ["M9", 558.0, 182.77], ["M9", 558.0, 186.77], ["M9", 558.0, 190.77], ["M9", 558.0, 194.77],
  ["M9", 590.4, 182.77], ["M9", 590.4, 186.77], ["M9", 590.4, 190.77], ["M9", 590.4, 194.77],
  ["M9", 622.8, 182.77], ["M9", 622.8, 186.77], ["M9", 622.8, 190.77], ["M9", 622.8, 194.77],
  ["M9", 633.6, 182.77], ["M9", 633.6, 186.77], ["M9", 633.6, 190.77], ["M9", 633.6, 194.77],
  ["M9", 28.8, 222.77], ["M9", 28.8, 226.77], ["M9", 28.8, 230.77], ["M9", 28.8, 234.77],
  ["M9", 72.0, 222.77], ["M9", 72.0, 226.77], ["M9", 72.0, 230.77], ["M9", 72.0, 234.77],
  ["M9", 104.4, 222.77], ["M9", 104.4, 226.77], ["M9", 104.4, 230.77], ["M9", 104.4, 234.77],
  ["M9", 115.2, 222.77], ["M9", 115.2, 226.77], ["M9", 115.2, 230.77], ["M9", 115.2, 234.77],
  ["M9", 147.6, 222.77], ["M9", 147.6, 226.77], ["M9", 147.6, 230.77], ["M9", 147.6, 234.77],
  ["M9", 190.8, 222.77], ["M9", 190.8, 226.77], ["M9", 190.8, 230.77], ["M9", 190.8, 234.77],
  ["M9", 223.2, 222.77], ["M9", 223.2, 226.77], ["M9", 223.2, 230.77], ["M9", 223.2, 234.77],
  ["M9", 234.0, 222.77], ["M9", 234.0, 226.77], ["M9", 234.0, 230.77], ["M9", 234.0, 234.77],
  ["M9", 266.4, 222.77], ["M9", 266.4, 226.77], ["M9", 266.4, 230.77], ["M9", 266.4, 234.77],
  ["M9", 277.2, 222.77], ["M9", 277.2, 226.77], ["M9", 277.2, 230.77], ["M9", 277.2, 234.77],
  ["M9", 309.6, 222.77], ["M9", 309.6, 226.77], ["M9", 309.6, 230.77], ["M9", 309.6, 234.77],
  ["M9", 342.0, 222.77], ["M9", 342.0, 226.77], ["M9", 342.0, 230.77], ["M9", 342.0, 234.77],
  ["M9", 352.8, 222.77], ["M9", 352.8, 226.77], ["M9", 352.8, 230.77], ["M9", 352.8, 234.77],
  ["M9", 385.2, 222.77], ["M9", 385.2, 226.77], ["M9", 385.2, 230.77], ["M9", 385.2, 234.77],
  ["M9", 396.0, 222.77], ["M9", 396.0, 226.77], ["M9", 396.0, 230.77], ["M9", 396.0, 234.77],
  ["M9", 428.4, 222.77], ["M9", 428.4, 226.77], ["M9", 428.4, 230.77], ["M9", 428.4, 234.77],
  ["M9", 471.6, 222.77], ["M9", 471.6, 226.77], ["M9", 471.6, 230.77], ["M9", 471.6, 234.77],
  ["M9", 504.0, 222.77], ["M9", 504.0, 226.77], ["M9", 504.0, 230.77], ["M9", 504.0, 234.77],
  ["M9", 514.8, 222.77], ["M9", 514.8, 226.77], ["M9", 514.8, 230.77], ["M9", 514.8, 234.77],
  ["M9", 547.2, 222.77], ["M9", 547.2, 226.77], ["M9", 547.2, 230.77], ["M9", 547.2, 234.77],
  ["M9", 558.0, 222.77], ["M9", 558.0, 226.77], ["M9", 558.0, 230.77], ["M9", 558.0, 234.77],
  ["M9", 590.4, 222.77], ["M9", 590.4, 226.77], ["M9", 590.4, 230.77], ["M9", 590.4, 234.77],
  ["M9", 622.8, 222.77], ["M9", 622.8, 226.77], ["M9", 622.8, 230.77], ["M9", 622.8, 234.77],
  ["M9", 633.6, 222.77], ["M9", 633.6, 226.77], ["M9", 633.6, 230.77], ["M9", 633.6, 234.77],
  ["M9", 28.8, 262.77], ["M9", 28.8, 266.77], ["M9", 28.8, 270.77], ["M9", 28.8, 274.77],
  ["M9", 72.0, 262.77], ["M9", 72.0, 266.77], ["M9", 72.0, 270.77], ["M9", 72.0, 274.77],
  ["M9", 104.4, 262.77], ["M9", 104.4, 266.77], ["M9", 104.4, 270.77], ["M9", 104.4, 274.77],
  ["M9", 115.2, 262.77], ["M9", 115.2, 266.77], ["M9", 115.2, 270.77], ["M9", 115.2, 274.77],
  ["M9", 147.6, 262.77], ["M9", 147.6, 266.77], ["M9", 147.6, 270.77], ["M9", 147.6, 274.77],
  ["M9", 190.8, 262.77], ["M9", 190.8, 266.77], ["M9", 190.8, 270.77], ["M9", 190.8, 274.77],
  ["M9", 223.2, 262.77], ["M9", 223.2, 266.77], ["M9", 223.2, 270.77], ["M9", 223.2, 274.77],
  ["M9", 234.0, 262.77], ["M9", 234.0, 266.77], ["M9", 234.0, 270.77], ["M9", 234.0, 274.77],
  ["M9", 266.4, 262.77], ["M9", 266.4, 266.77], ["M9", 266.4, 270.77], ["M9", 266.4, 274.77],
  ["M9", 277.2, 262.77], ["M9", 277.2, 266.77], ["M9", 277.2, 270.77], ["M9", 277.2, 274.77],
  ["M9", 309.6, 262.77], ["M9", 309.6, 266.77], ["M9", 309.6, 270.77], ["M9", 309.6, 274.77],
  ["M9", 342.0, 262.77], ["M9", 342.0, 266.77], ["M9", 342.0, 270.77], ["M9", 342.0, 274.77],
  ["M9", 352.8, 262.77], ["M9", 352.8, 266.77], ["M9", 352.8, 270.77], ["M9", 352.8, 274.77],
  ["M9", 385.2, 262.77], ["M9", 385.2, 266.77], ["M9", 385.2, 270.77], ["M9", 385.2, 274.77],
  ["M9", 396.0, 262.77], ["M9", 396.0, 266.77], ["M9", 396.0, 270.77], ["M9", 396.0, 274.77],
  ["M9", 428.4, 262.77], ["M9", 428.4, 266.77], ["M9", 428.4, 270.77], ["M9", 428.4, 274.77],
  ["M9", 471.6, 262.77], ["M9", 471.6, 266.77], ["M9", 471.6, 270.77], ["M9", 471.6, 274.77],
  ["M9", 504.0, 262.77], ["M9", 504.0, 266.77], ["M9", 504.0, 270.77], ["M9", 504.0, 274.77],
  ["M9", 514.8, 262.77], ["M9", 514.8, 266.77], ["M9", 514.8, 270.77], ["M9", 514.8, 274.77],
  ["M9", 547.2, 262.77], ["M9", 547.2, 266.77], ["M9", 547.2, 270.77], ["M9", 547.2, 274.77],
  ["M9", 558.0, 262.77], ["M9", 558.0, 266.77], ["M9", 558.0, 270.77], ["M9", 558.0, 274.77],
  ["M9", 590.4, 262.77], ["M9", 590.4, 266.77], ["M9", 590.4, 270.77], ["M9", 590.4, 274.77],
  ["M9", 622.8, 262.77], ["M9", 622.8, 266.77], ["M9", 622.8, 270.77], ["M9", 622.8, 274.77],
  ["M9", 633.6, 262.77], ["M9", 633.6, 266.77], ["M9", 633.6, 270.77], ["M9", 633.6, 274.77],
]
sources.VSS = [
  ["M9", 4.0, 2.77], ["M9", 4.0, 6.77], ["M9", 4.0, 10.77], ["M9", 4.0, 14.77],
  ["M9", 14.8, 2.77], ["M9", 14.8, 6.77], ["M9", 14.8, 10.77], ["M9", 14.8, 14.77],
  ["M9", 47.2, 2.77], ["M9", 47.2, 6.77], ["M9", 47.2, 10.77], ["M9", 47.2, 14.77],
  ["M9", 58.0, 2.77], ["M9", 58.0, 6.77], ["M9", 58.0, 10.77], ["M9", 58.0, 14.77],
  ["M9", 90.4, 2.77], ["M9", 90.4, 6.77], ["M9", 90.4, 10.77], ["M9", 90.4, 14.77],
  ["M9", 122.8, 2.77], ["M9", 122.8, 6.77], ["M9", 122.8, 10.77], ["M9", 122.8, 14.77],
  ["M9", 133.6, 2.77], ["M9", 133.6, 6.77], ["M9", 133.6, 10.77], ["M9", 133.6, 14.77],
  ["M9", 166.0, 2.77], ["M9", 166.0, 6.77], ["M9", 166.0, 10.77], ["M9", 166.0, 14.77],
  ["M9", 176.8, 2.77], ["M9", 176.8, 6.77], ["M9", 176.8, 10.77], ["M9", 176.8, 14.77],
  ["M9", 209.2, 2.77], ["M9", 209.2, 6.77], ["M9", 209.2, 10.77], ["M9", 209.2, 14.77],
  ["M9", 252.4, 2.77], ["M9", 252.4, 6.77], ["M9", 252.4, 10.77], ["M9", 252.4, 14.77],
  ["M9", 284.8, 2.77], ["M9", 284.8, 6.77], ["M9", 284.8, 10.77], ["M9", 284.8, 14.77],
  ["M9", 295.6, 2.77], ["M9", 295.6, 6.77], ["M9", 295.6, 10.77], ["M9", 295.6, 14.77],
  ["M9", 328.0, 2.77], ["M9", 328.0, 6.77], ["M9", 328.0, 10.77], ["M9", 328.0, 14.77],
  ["M9", 371.2, 2.77], ["M9", 371.2, 6.77], ["M9", 371.2, 10.77], ["M9", 371.2, 14.77],
  ["M9", 403.6, 2.77], ["M9", 403.6, 6.77], ["M9", 403.6, 10.77], ["M9", 403.6, 14.77],
  ["M9", 414.4, 2.77], ["M9", 414.4, 6.77], ["M9", 414.4, 10.77], ["M9", 414.4, 14.77],
  ["M9", 446.8, 2.77], ["M9", 446.8, 6.77], ["M9", 446.8, 10.77], ["M9", 446.8, 14.77],
  ["M9", 457.6, 2.77], ["M9", 457.6, 6.77], ["M9", 457.6, 10.77], ["M9", 457.6, 14.77],
  ["M9", 490.0, 2.77], ["M9", 490.0, 6.77], ["M9", 490.0, 10.77], ["M9", 490.0, 14.77],
  ["M9", 522.4, 2.77], ["M9", 522.4, 6.77], ["M9", 522.4, 10.77], ["M9", 522.4, 14.77],
  ["M9", 533.2, 2.77], ["M9", 533.2, 6.77], ["M9", 533.2, 10.77], ["M9", 533.2, 14.77],
  ["M9", 565.6, 2.77], ["M9", 565.6, 6.77], ["M9", 565.6, 10.77], ["M9", 565.6, 14.77],
  ["M9", 576.4, 2.77], ["M9", 576.4, 6.77], ["M9", 576.4, 10.77], ["M9", 576.4, 14.77],
  ["M9", 608.8, 2.77], ["M9", 608.8, 6.77], ["M9", 608.8, 10.77], ["M9", 608.8, 14.77],
  ["M9", 652.0, 2.77], ["M9", 652.0, 6.77], ["M9", 652.0, 10.77], ["M9", 652.0, 14.77],
  ["M9", 4.0, 42.77], ["M9", 4.0, 46.77], ["M9", 4.0, 50.77], ["M9", 4.0, 54.77],
  ["M9", 14.8, 42.77], ["M9", 14.8, 46.77], ["M9", 14.8, 50.77], ["M9", 14.8, 54.77],
  ["M9", 47.2, 42.77], ["M9", 47.2, 46.77], ["M9", 47.2, 50.77], ["M9", 47.2, 54.77],
  ["M9", 58.0, 42.77], ["M9", 58.0, 46.77], ["M9", 58.0, 50.77], ["M9", 58.0, 54.77],
  ["M9", 90.4, 42.77], ["M9", 90.4, 46.77], ["M9", 90.4, 50.77], ["M9", 90.4, 54.77],
  ["M9", 122.8, 42.77], ["M9", 122.8, 46.77], ["M9", 122.8, 50.77], ["M9", 122.8, 54.77],
  ["M9", 133.6, 42.77], ["M9", 133.6, 46.77], ["M9", 133.6, 50.77], ["M9", 133.6, 54.77],
  ["M9", 166.0, 42.77], ["M9", 166.0, 46.77], ["M9", 166.0, 50.77], ["M9", 166.0, 54.77],
  ["M9", 176.8, 42.77], ["M9", 176.8, 46.77], ["M9", 176.8, 50.77], ["M9", 176.8, 54.77],
  ["M9", 209.2, 42.77], ["M9", 209.2, 46.77], ["M9", 209.2, 50.77], ["M9", 209.2, 54.77],
  ["M9", 252.4, 42.77], ["M9", 252.4, 46.77], ["M9", 252.4, 50.77], ["M9", 252.4, 54.77],
  ["M9", 284.8, 42.77], ["M9", 284.8, 46.77], ["M9", 284.8, 50.77], ["M9", 284.8, 54.77],
  ["M9", 295.6, 42.77], ["M9", 295.6, 46.77], ["M9", 295.6, 50.77], ["M9", 295.6, 54.77],
  ["M9", 328.0, 42.77], ["M9", 328.0, 46.77], ["M9", 328.0, 50.77], ["M9", 328.0, 54.77],
  ["M9", 371.2, 42.77], ["M9", 371.2, 46.77], ["M9", 371.2, 50.77], ["M9", 371.2, 54.77],
  ["M9", 403.6, 42.77], ["M9", 403.6, 46.77], ["M9", 403.6, 50.77], ["M9", 403.6, 54.77],
  ["M9", 414.4, 42.77], ["M9", 414.4, 46.77], ["M9", 414.4, 50.77], ["M9", 414.4, 54.77],
  ["M9", 446.8, 42.77], ["M9", 446.8, 46.77], ["M9", 446.8, 50.77], ["M9", 446.8, 54.77],
  ["M9", 457.6, 42.77], ["M9", 457.6, 46.77], ["M9", 457.6, 50.77], ["M9", 457.6, 54.77],
  ["M9", 490.0, 42.77], ["M9", 490.0, 46.77], ["M9", 490.0, 50.77], ["M9", 490.0, 54.77],
  ["M9", 522.4, 42.77], ["M9", 522.4, 46.77], ["M9", 522.4, 50.77], ["M9", 522.4, 54.77],
  ["M9", 533.2, 42.77], ["M9", 533.2, 46.77], ["M9", 533.2, 50.77], ["M9", 533.2, 54.77],
  ["M9", 565.6, 42.77], ["M9", 565.6, 46.77], ["M9", 565.6, 50.77], ["M9", 565.6, 54.77],
  ["M9", 576.4, 42.77], ["M9", 576.4, 46.77], ["M9", 576.4, 50.77], ["M9", 576.4, 54.77],
  ["M9", 608.8, 42.77], ["M9", 608.8, 46.77], ["M9", 608.8, 50.77], ["M9", 608.8, 54.77],
  ["M9", 652.0, 42.77], ["M9", 652.0, 46.77], ["M9", 652.0, 50.77], ["M9", 652.0, 54.77],
  ["M9", 4.0, 82.77], ["M9", 4.0, 86.77], ["M9", 4.0, 90.77], ["M9", 4.0, 94.77],
  ["M9", 14.8, 82.77], ["M9", 14.8, 86.77], ["M9", 14.8, 90.77], ["M9", 14.8, 94.77],
  ["M9", 47.2, 82.77], ["M9", 47.2, 86.77], ["M9", 47.2, 90.77], ["M9", 47.2, 94.77],
  ["M9", 58.0, 82.77], ["M9", 58.0, 86.77], ["M9", 58.0, 90.77], ["M9", 58.0, 94.77],
  ["M9", 90.4, 82.77], ["M9", 90.4, 86.77], ["M9", 90.4, 90.77], ["M9", 90.4, 94.77],
  ["M9", 122.8, 82.77], ["M9", 122.8, 86.77], ["M9", 122.8, 90.77], ["M9", 122.8, 94.77],
  ["M9", 133.6, 82.77], ["M9", 133.6, 86.77], ["M9", 133.6, 90.77], ["M9", 133.6, 94.77],
  ["M9", 166.0, 82.77], ["M9", 166.0, 86.77], ["M9", 166.0, 90.77], ["M9", 166.0, 94.77],
  ["M9", 176.8, 82.77], ["M9", 176.8, 86.77], ["M9", 176.8, 90.77], ["M9", 176.8, 94.77],
  ["M9", 209.2, 82.77], ["M9", 209.2, 86.77], ["M9", 209.2, 90.77], ["M9", 209.2, 94.77],
  ["M9", 252.4, 82.77], ["M9", 252.4, 86.77], ["M9", 252.4, 90.77], ["M9", 252.4, 94.77],
  ["M9", 284.8, 82.77], ["M9", 284.8, 86.77], ["M9", 284.8, 90.77], ["M9", 284.8, 94.77],
  ["M9", 295.6, 82.77], ["M9", 295.6, 86.77], ["M9", 295.6, 90.77], ["M9", 295.6, 94.77],
  ["M9", 328.0, 82.77], ["M9", 328.0, 86.77], ["M9", 328.0, 90.77], ["M9", 328.0, 94.77],
  ["M9", 371.2, 82.77], ["M9", 371.2, 86.77], ["M9", 371.2, 90.77], ["M9", 371.2, 94.77],
  ["M9", 403.6, 82.77], ["M9", 403.6, 86.77], ["M9", 403.6, 90.77], ["M9", 403.6, 94.77],
  ["M9", 414.4, 82.77], ["M9", 414.4, 86.77], ["M9", 414.4, 90.77], ["M9", 414.4, 94.77],
  ["M9", 446.8, 82.77], ["M9", 446.8, 86.77], ["M9", 446.8, 90.77], ["M9", 446.8, 94.77],
  ["M9", 457.6, 82.77], ["M9", 457.6, 86.77], ["M9", 457.6, 90.77], ["M9", 457.6, 94.77],
  ["M9", 490.0, 82.77], ["M9", 490.0, 86.77], ["M9", 490.0, 90.77], ["M9", 490.0, 94.77],
  ["M9", 522.4, 82.77], ["M9", 522.4, 86.77], ["M9", 522.4, 90.77], ["M9", 522.4, 94.77],
  ["M9", 533.2, 82.77], ["M9", 533.2, 86.77], ["M9", 533.2, 90.77], ["M9", 533.2, 94.77],
  ["M9", 565.6, 82.77], ["M9", 565.6, 86.77], ["M9", 565.6, 90.77], ["M9", 565.6, 94.77],
  ["M9", 576.4, 82.77], ["M9", 576.4, 86.77], ["M9", 576.4, 90.77], ["M9", 576.4, 94.77],
  ["M9", 608.8, 82.77], ["M9", 608.8, 86.77], ["M9", 608.8, 90.77], ["M9", 608.8, 94.77],
  ["M9", 652.0, 82.77], ["M9", 652.0, 86.77], ["M9", 652.0, 90.77], ["M9", 652.0, 94.77],
  ["M9", 4.0, 122.77], ["M9", 4.0, 126.77], ["M9", 4.0, 130.77], ["M9", 4.0, 134.77],
  ["M9", 14.8, 122.77], ["M9", 14.8, 126.77], ["M9", 14.8, 130.77], ["M9", 14.8, 134.77],
  ["M9", 47.2, 122.77], ["M9", 47.2, 126.77], ["M9", 47.2, 130.77], ["M9", 47.2, 134.77],
  ["M9", 58.0, 122.77], ["M9", 58.0, 126.77], ["M9", 58.0, 130.77], ["M9", 58.0, 134.77],
  ["M9", 90.4, 122.77], ["M9", 90.4, 126.77], ["M9", 90.4, 130.77], ["M9", 90.4, 134.77],
  ["M9", 122.8, 122.77], ["M9", 122.8, 126.77], ["M9", 122.8, 130.77], ["M9", 122.8, 134.77],
  ["M9", 133.6, 122.77], ["M9", 133.6, 126.77], ["M9", 133.6, 130.77], ["M9", 133.6, 134.77],
  ["M9", 166.0, 122.77], ["M9", 166.0, 126.77], ["M9", 166.0, 130.77], ["M9", 166.0, 134.77],
  ["M9", 176.8, 122.77], ["M9", 176.8, 126.77], ["M9", 176.8, 130.77], ["M9", 176.8, 134.77],
  ["M9", 209.2, 122.77], ["M9", 209.2, 126.77], ["M9", 209.2, 130.77], ["M9", 209.2, 134.77],
  ["M9", 252.4, 122.77], ["M9", 252.4, 126.77], ["M9", 252.4, 130.77], ["M9", 252.4, 134.77],
  ["M9", 284.8, 122.77], ["M9", 284.8, 126.77], ["M9", 284.8, 130.77], ["M9", 284.8, 134.77],
  ["M9", 295.6, 122.77], ["M9", 295.6, 126.77], ["M9", 295.6, 130.77], ["M9", 295.6, 134.77],
  ["M9", 328.0, 122.77], ["M9", 328.0, 126.77], ["M9", 328.0, 130.77], ["M9", 328.0, 134.77],
  ["M9", 371.2, 122.77], ["M9", 371.2, 126.77], ["M9", 371.2, 130.77], ["M9", 371.2, 134.77],
  ["M9", 403.6, 122.77], ["M9", 403.6, 126.77], ["M9", 403.6, 130.77], ["M9", 403.6, 134.77],
  ["M9", 414.4, 122.77], ["M9", 414.4, 126.77], ["M9", 414.4, 130.77], ["M9", 414.4, 134.77],
  ["M9", 446.8, 122.77], ["M9", 446.8, 126.77], ["M9", 446.8, 130.77], ["M9", 446.8, 134.77],
  ["M9", 457.6, 122.77], ["M9", 457.6, 126.77], ["M9", 457.6, 130.77], ["M9", 457.6, 134.77],
  ["M9", 490.0, 122.77], ["M9", 490.0, 126.77], ["M9", 490.0, 130.77], ["M9", 490.0, 134.77],
  ["M9", 522.4, 122.77], ["M9", 522.4, 126.77], ["M9", 522.4, 130.77], ["M9", 522.4, 134.77],
  ["M9", 533.2, 122.77], ["M9", 533.2, 126.77], ["M9", 533.2, 130.77], ["M9", 533.2, 134.77],
  ["M9", 565.6, 122.77], ["M9", 565.6, 126.77], ["M9", 565.6, 130.77], ["M9", 565.6, 134.77],
  ["M9", 576.4, 122.77], ["M9", 576.4, 126.77], ["M9", 576.4, 130.77], ["M9", 576.4, 134.77],
  ["M9", 608.8, 122.77], ["M9", 608.8, 126.77], ["M9", 608.8, 130.77], ["M9", 608.8, 134.77],
  ["M9", 652.0, 122.77], ["M9", 652.0, 126.77], ["M9", 652.0, 130.77], ["M9", 652.0, 134.77],
  ["M9", 4.0, 162.77], ["M9", 4.0, 166.77], ["M9", 4.0, 170.77], ["M9", 4.0, 174.77],
  ["M9", 14.8, 162.77], ["M9", 14.8, 166.77], ["M9", 14.8, 170.77], ["M9", 14.8, 174.77],
  ["M9", 47.2, 162.77], ["M9", 47.2, 166.77], ["M9", 47.2, 170.77], ["M9", 47.2, 174.77],
  ["M9", 58.0, 162.77], ["M9", 58.0, 166.77], ["M9", 58.0, 170.77], ["M9", 58.0, 174.77],
  ["M9", 90.4, 162.77], ["M9", 90.4, 166.77], ["M9", 90.4, 170.77], ["M9", 90.4, 174.77],
  ["M9", 122.8, 162.77], ["M9", 122.8, 166.77], ["M9", 122.8, 170.77], ["M9", 122.8, 174.77],
  ["M9", 133.6, 162.77], ["M9", 133.6, 166.77], ["M9", 133.6, 170.77], ["M9", 133.6, 174.77],
  ["M9", 166.0, 162.77], ["M9", 166.0, 166.77], ["M9", 166.0, 170.77], ["M9", 166.0, 174.77],
  ["M9", 176.8, 162.77], ["M9", 176.8, 166.77], ["M9", 176.8, 170.77], ["M9", 176.8, 174.77],
  ["M9", 209.2, 162.77], ["M9", 209.2, 166.77], ["M9", 209.2, 170.77], ["M9", 209.2, 174.77],
  ["M9", 252.4, 162.77], ["M9", 252.4, 166.77], ["M9", 252.4, 170.77], ["M9", 252.4, 174.77],
  ["M9", 284.8, 162.77], ["M9", 284.8, 166.77], ["M9", 284.8, 170.77], ["M9", 284.8, 174.77],
  ["M9", 295.6, 162.77], ["M9", 295.6, 166.77], ["M9", 295.6, 170.77], ["M9", 295.6, 174.77],
  ["M9", 328.0, 162.77], ["M9", 328.0, 166.77], ["M9", 328.0, 170.77], ["M9", 328.0, 174.77],
  ["M9", 371.2, 162.77], ["M9", 371.2, 166.77], ["M9", 371.2, 170.77], ["M9", 371.2, 174.77],
  ["M9", 403.6, 162.77], ["M9", 403.6, 166.77], ["M9", 403.6, 170.77], ["M9", 403.6, 174.77],
  ["M9", 414.4, 162.77], ["M9", 414.4, 166.77], ["M9", 414.4, 170.77], ["M9", 414.4, 174.77],
  ["M9", 446.8, 162.77], ["M9", 446.8, 166.77], ["M9", 446.8, 170.77], ["M9", 446.8, 174.77],
  ["M9", 457.6, 162.77], ["M9", 457.6, 166.77], ["M9", 457.6, 170.77], ["M9", 457.6, 174.77],
  ["M9", 490.0, 162.77], ["M9", 490.0, 166.77], ["M9", 490.0, 170.77], ["M9", 490.0, 174.77],
  ["M9", 522.4, 162.77], ["M9", 522.4, 166.77], ["M9", 522.4, 170.77], ["M9", 522.4, 174.77],
  ["M9", 533.2, 162.77], ["M9", 533.2, 166.77], ["M9", 533.2, 170.77], ["M9", 533.2, 174.77],
  ["M9", 565.6, 162.77], ["M9", 565.6, 166.77], ["M9", 565.6, 170.77], ["M9", 565.6, 174.77],
  ["M9", 576.4, 162.77], ["M9", 576.4, 166.77], ["M9", 576.4, 170.77], ["M9", 576.4, 174.77],
  ["M9", 608.8, 162.77], ["M9", 608.8, 166.77], ["M9", 608.8, 170.77], ["M9", 608.8, 174.77],
  ["M9", 652.0, 162.77], ["M9", 652.0, 166.77], ["M9", 652.0, 170.77], ["M9", 652.0, 174.77],
  ["M9", 4.0, 202.77], ["M9", 4.0, 206.77], ["M9", 4.0, 210.77], ["M9", 4.0, 214.77],
  ["M9", 14.8, 202.77], ["M9", 14.8, 206.77], ["M9", 14.8, 210.77], ["M9", 14.8, 214.77],
  ["M9", 47.2, 202.77], ["M9", 47.2, 206.77], ["M9", 47.2, 210.77], ["M9", 47.2, 214.77],
  ["M9", 58.0, 202.77], ["M9", 58.0, 206.77], ["M9", 58.0, 210.77], ["M9", 58.0, 214.77],
  ["M9", 90.4, 202.77], ["M9", 90.4, 206.77], ["M9", 90.4, 210.77], ["M9", 90.4, 214.77],
  ["M9", 122.8, 202.77], ["M9", 122.8, 206.77], ["M9", 122.8, 210.77], ["M9", 122.8, 214.77],
  ["M9", 133.6, 202.77], ["M9", 133.6, 206.77], ["M9", 133.6, 210.77], ["M9", 133.6, 214.77],
  ["M9", 166.0, 202.77], ["M9", 166.0, 206.77], ["M9", 166.0, 210.77], ["M9", 166.0, 214.77],
  ["M9", 176.8, 202.77], ["M9", 176.8, 206.77], ["M9", 176.8, 210.77], ["M9", 176.8, 214.77],
  ["M9", 209.2, 202.77], ["M9", 209.2, 206.77], ["M9", 209.2, 210.77], ["M9", 209.2, 214.77],
  ["M9", 252.4, 202.77], ["M9", 252.4, 206.77], ["M9", 252.4, 210.77], ["M9", 252.4, 214.77],
  ["M9", 284.8, 202.77], ["M9", 284.8, 206.77], ["M9", 284.8, 210.77], ["M9", 284.8, 214.77],
  ["M9", 295.6, 202.77], ["M9", 295.6, 206.77], ["M9", 295.6, 210.77], ["M9", 295.6, 214.77],
  ["M9", 328.0, 202.77], ["M9", 328.0, 206.77], ["M9", 328.0, 210.77], ["M9", 328.0, 214.77],
  ["M9", 371.2, 202.77], ["M9", 371.2, 206.77], ["M9", 371.2, 210.77], ["M9", 371.2, 214.77],
  ["M9", 403.6, 202.77], ["M9", 403.6, 206.77], ["M9", 403.6, 210.77], ["M9", 403.6, 214.77],
  ["M9", 414.4, 202.77], ["M9", 414.4, 206.77], ["M9", 414.4, 210.77], ["M9", 414.4, 214.77],
  ["M9", 446.8, 202.77], ["M9", 446.8, 206.77], ["M9", 446.8, 210.77], ["M9", 446.8, 214.77],
  ["M9", 457.6, 202.77], ["M9", 457.6, 206.77], ["M9", 457.6, 210.77], ["M9", 457.6, 214.77],
  ["M9", 490.0, 202.77], ["M9", 490.0, 206.77], ["M9", 490.0, 210.77], ["M9", 490.0, 214.77],
  ["M9", 522.4, 202.77], ["M9", 522.4, 206.77], ["M9", 522.4, 210.77], ["M9", 522.4, 214.77],
  ["M9", 533.2, 202.77], ["M9", 533.2, 206.77], ["M9", 533.2, 210.77], ["M9", 533.2, 214.77],
  ["M9", 565.6, 202.77], ["M9", 565.6, 206.77], ["M9", 565.6, 210.77], ["M9", 565.6, 214.77],
  ["M9", 576.4, 202.77], ["M9", 576.4, 206.77], ["M9", 576.4, 210.77], ["M9", 576.4, 214.77],
  ["M9", 608.8, 202.77], ["M9", 608.8, 206.77], ["M9", 608.8, 210.77], ["M9", 608.8, 214.77],
  ["M9", 652.0, 202.77], ["M9", 652.0, 206.77], ["M9", 652.0, 210.77], ["M9", 652.0, 214.77],
  ["M9", 4.0, 242.77], ["M9", 4.0, 246.77], ["M9", 4.0, 250.77], ["M9", 4.0, 254.77],
  ["M9", 14.8, 242.77], ["M9", 14.8, 246.77], ["M9", 14.8, 250.77], ["M9", 14.8, 254.77],
  ["M9", 47.2, 242.77], ["M9", 47.2, 246.77], ["M9", 47.2, 250.77], ["M9", 47.2, 254.77],
  ["M9", 58.0, 242.77], ["M9", 58.0, 246.77], ["M9", 58.0, 250.77], ["M9", 58.0, 254.77],
  ["M9", 90.4, 242.77], ["M9", 90.4, 246.77], ["M9", 90.4, 250.77], ["M9", 90.4, 254.77],
  ["M9", 122.8, 242.77], ["M9", 122.8, 246.77], ["M9", 122.8, 250.77], ["M9", 122.8, 254.77],
  ["M9", 133.6, 242.77], ["M9", 133.6, 246.77], ["M9", 133.6, 250.77], ["M9", 133.6, 254.77],
  ["M9", 166.0, 242.77], ["M9", 166.0, 246.77], ["M9", 166.0, 250.77], ["M9", 166.0, 254.77],
  ["M9", 176.8, 242.77], ["M9", 176.8, 246.77], ["M9", 176.8, 250.77], ["M9", 176.8, 254.77],
  ["M9", 209.2, 242.77], ["M9", 209.2, 246.77], ["M9", 209.2, 250.77], ["M9", 209.2, 254.77],
  ["M9", 252.4, 242.77], ["M9", 252.4, 246.77], ["M9", 252.4, 250.77], ["M9", 252.4, 254.77],
  ["M9", 284.8, 242.77], ["M9", 284.8, 246.77], ["M9", 284.8, 250.77], ["M9", 284.8, 254.77],
  ["M9", 295.6, 242.77], ["M9", 295.6, 246.77], ["M9", 295.6, 250.77], ["M9", 295.6, 254.77],
  ["M9", 328.0, 242.77], ["M9", 328.0, 246.77], ["M9", 328.0, 250.77], ["M9", 328.0, 254.77],
  ["M9", 371.2, 242.77], ["M9", 371.2, 246.77], ["M9", 371.2, 250.77], ["M9", 371.2, 254.77],
  ["M9", 403.6, 242.77], ["M9", 403.6, 246.77], ["M9", 403.6, 250.77], ["M9", 403.6, 254.77],
  ["M9", 414.4, 242.77], ["M9", 414.4, 246.77], ["M9", 414.4, 250.77], ["M9", 414.4, 254.77],
  ["M9", 446.8, 242.77], ["M9", 446.8, 246.77], ["M9", 446.8, 250.77], ["M9", 446.8, 254.77],
  ["M9", 457.6, 242.77], ["M9", 457.6, 246.77], ["M9", 457.6, 250.77], ["M9", 457.6, 254.77],
  ["M9", 490.0, 242.77], ["M9", 490.0, 246.77], ["M9", 490.0, 250.77], ["M9", 490.0, 254.77],
  ["M9", 522.4, 242.77], ["M9", 522.4, 246.77], ["M9", 522.4, 250.77], ["M9", 522.4, 254.77],
  ["M9", 533.2, 242.77], ["M9", 533.2, 246.77], ["M9", 533.2, 250.77], ["M9", 533.2, 254.77],
  ["M9", 565.6, 242.77], ["M9", 565.6, 246.77], ["M9", 565.6, 250.77], ["M9", 565.6, 254.77],
  ["M9", 576.4, 242.77], ["M9", 576.4, 246.77], ["M9", 576.4, 250.77], ["M9", 576.4, 254.77],
  ["M9", 608.8, 242.77], ["M9", 608.8, 246.77], ["M9", 608.8, 250.77], ["M9", 608.8, 254.77],
  ["M9", 652.0, 242.77], ["M9", 652.0, 246.77], ["M9", 652.0, 250.77], ["M9", 652.0, 254.77],
  ["M9", 4.0, 282.77], ["M9", 4.0, 286.77], ["M9", 4.0, 290.77], ["M9", 4.0, 294.77],
  ["M9", 14.8, 282.77], ["M9", 14.8, 286.77], ["M9", 14.8, 290.77], ["M9", 14.8, 294.77],
  ["M9", 47.2, 282.77], ["M9", 47.2, 286.77], ["M9", 47.2, 290.77], ["M9", 47.2, 294.77],
  ["M9", 58.0, 282.77], ["M9", 58.0, 286.77], ["M9", 58.0, 290.77], ["M9", 58.0, 294.77],
  ["M9", 90.4, 282.77], ["M9", 90.4, 286.77], ["M9", 90.4, 290.77], ["M9", 90.4, 294.77],
  ["M9", 122.8, 282.77], ["M9", 122.8, 286.77], ["M9", 122.8, 290.77], ["M9", 122.8, 294.77],
  ["M9", 133.6, 282.77], ["M9", 133.6, 286.77], ["M9", 133.6, 290.77], ["M9", 133.6, 294.77],
  ["M9", 166.0, 282.77], ["M9", 166.0, 286.77], ["M9", 166.0, 290.77], ["M9", 166.0, 294.77],
  ["M9", 176.8, 282.77], ["M9", 176.8, 286.77], ["M9", 176.8, 290.77], ["M9", 176.8, 294.77],
  ["M9", 209.2, 282.77], ["M9", 209.2, 286.77], ["M9", 209.2, 290.77], ["M9", 209.2, 294.77],
  ["M9", 252.4, 282.77], ["M9", 252.4, 286.77], ["M9", 252.4, 290.77], ["M9", 252.4, 294.77],
  ["M9", 284.8, 282.77], ["M9", 284.8, 286.77], ["M9", 284.8, 290.77], ["M9", 284.8, 294.77],
  ["M9", 295.6, 282.77], ["M9", 295.6, 286.77], ["M9", 295.6, 290.77], ["M9", 295.6, 294.77],
  ["M9", 328.0, 282.77], ["M9", 328.0, 286.77], ["M9", 328.0, 290.77], ["M9", 328.0, 294.77],
  ["M9", 371.2, 282.77], ["M9", 371.2, 286.77], ["M9", 371.2, 290.77], ["M9", 371.2, 294.77],
  ["M9", 403.6, 282.77], ["M9", 403.6, 286.77], ["M9", 403.6, 290.77], ["M9", 403.6, 294.77],
  ["M9", 414.4, 282.77], ["M9", 414.4, 286.77], ["M9", 414.4, 290.77], ["M9", 414.4, 294.77],
  ["M9", 446.8, 282.77], ["M9", 446.8, 286.77], ["M9", 446.8, 290.77], ["M9", 446.8, 294.77],
  ["M9", 457.6, 282.77], ["M9", 457.6, 286.77], ["M9", 457.6, 290.77], ["M9", 457.6, 294.77],
  ["M9", 490.0, 282.77], ["M9", 490.0, 286.77], ["M9", 490.0, 290.77], ["M9", 490.0, 294.77],
  ["M9", 522.4, 282.77], ["M9", 522.4, 286.77], ["M9", 522.4, 290.77], ["M9", 522.4, 294.77],
  ["M9", 533.2, 282.77], ["M9", 533.2, 286.77], ["M9", 533.2, 290.77], ["M9", 533.2, 294.77],
  ["M9", 565.6, 282.77], ["M9", 565.6, 286.77], ["M9", 565.6, 290.77], ["M9", 565.6, 294.77],
  ["M9", 576.4, 282.77], ["M9", 576.4, 286.77], ["M9", 576.4, 290.77], ["M9", 576.4, 294.77],
  ["M9", 608.8, 282.77], ["M9", 608.8, 286.77], ["M9", 608.8, 290.77], ["M9", 608.8, 294.77],
  ["M9", 652.0, 282.77], ["M9", 652.0, 286.77], ["M9", 652.0, 290.77], ["M9", 652.0, 294.77],
]
# bumps end

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The latency bound is the locked one on bench_head_latency_cycles.
[[goal]]
figure = "bench_stride_sectors_per_kcycle"
min    = 1000
