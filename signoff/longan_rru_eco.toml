# ============================================================================
# longan_rru_eco.toml  sign-off configuration of the top after the ECO
# ============================================================================

include  = "signoff/longan_rru.limits.toml"
design   = "designs/longan_rru_eco.json"
patience = 4

# The ECO leaves the top's own RTL as it was, so its netlist stays the
# reference of the equivalence check.
[files]
synth = "build/longan_rru/1_synth.v"
def   = "build/eco/longan_rru/8_eco.def"
gds   = "build/eco/longan_rru/8_eco.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# The block's ECO takes the ECO slice's views and finds nothing to repair,
# so its routed DEF is the frozen block's DEF, and the sign-off command stops
# on a DEF start that equals the final layout ("frozen.start is the final
# layout itself"). The start is therefore the frozen block's final netlist,
# as written from its routed database, and the command compares ports,
# netlist and clock tree from it. That the DEF is unchanged (pins, pin order,
# outline and placement at this level) is the project's own check, make
# check-eco-top-def (scripts/same_def.py), run among the ECO's steps of make
# signoff. If a later repair of the block changes its DEF, this table returns
# to a DEF start keeping ports, pins, pin_order, outline and placement.
[frozen]
start = "build/longan_rru/8_final.v"
keep  = ["ports", "netlist", "clock_tree"]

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
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the register port answers every transfer with OKAY"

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
  ["M9", 28.8, 30.33], ["M9", 28.8, 34.33], ["M9", 28.8, 38.33], ["M9", 28.8, 42.33],
  ["M9", 72.0, 30.33], ["M9", 72.0, 34.33], ["M9", 72.0, 38.33], ["M9", 72.0, 42.33],
  ["M9", 104.4, 30.33], ["M9", 104.4, 34.33], ["M9", 104.4, 38.33], ["M9", 104.4, 42.33],
  ["M9", 115.2, 30.33], ["M9", 115.2, 34.33], ["M9", 115.2, 38.33], ["M9", 115.2, 42.33],
  ["M9", 147.6, 30.33], ["M9", 147.6, 34.33], ["M9", 147.6, 38.33], ["M9", 147.6, 42.33],
  ["M9", 190.8, 30.33], ["M9", 190.8, 34.33], ["M9", 190.8, 38.33], ["M9", 190.8, 42.33],
  ["M9", 223.2, 30.33], ["M9", 223.2, 34.33], ["M9", 223.2, 38.33], ["M9", 223.2, 42.33],
  ["M9", 234.0, 30.33], ["M9", 234.0, 34.33], ["M9", 234.0, 38.33], ["M9", 234.0, 42.33],
  ["M9", 266.4, 30.33], ["M9", 266.4, 34.33], ["M9", 266.4, 38.33], ["M9", 266.4, 42.33],
  ["M9", 277.2, 30.33], ["M9", 277.2, 34.33], ["M9", 277.2, 38.33], ["M9", 277.2, 42.33],
  ["M9", 309.6, 30.33], ["M9", 309.6, 34.33], ["M9", 309.6, 38.33], ["M9", 309.6, 42.33],
  ["M9", 342.0, 30.33], ["M9", 342.0, 34.33], ["M9", 342.0, 38.33], ["M9", 342.0, 42.33],
  ["M9", 352.8, 30.33], ["M9", 352.8, 34.33], ["M9", 352.8, 38.33], ["M9", 352.8, 42.33],
  ["M9", 385.2, 30.33], ["M9", 385.2, 34.33], ["M9", 385.2, 38.33], ["M9", 385.2, 42.33],
  ["M9", 396.0, 30.33], ["M9", 396.0, 34.33], ["M9", 396.0, 38.33], ["M9", 396.0, 42.33],
  ["M9", 428.4, 30.33], ["M9", 428.4, 34.33], ["M9", 428.4, 38.33], ["M9", 428.4, 42.33],
  ["M9", 471.6, 30.33], ["M9", 471.6, 34.33], ["M9", 471.6, 38.33], ["M9", 471.6, 42.33],
  ["M9", 504.0, 30.33], ["M9", 504.0, 34.33], ["M9", 504.0, 38.33], ["M9", 504.0, 42.33],
  ["M9", 514.8, 30.33], ["M9", 514.8, 34.33], ["M9", 514.8, 38.33], ["M9", 514.8, 42.33],
  ["M9", 547.2, 30.33], ["M9", 547.2, 34.33], ["M9", 547.2, 38.33], ["M9", 547.2, 42.33],
  ["M9", 558.0, 30.33], ["M9", 558.0, 34.33], ["M9", 558.0, 38.33], ["M9", 558.0, 42.33],
  ["M9", 590.4, 30.33], ["M9", 590.4, 34.33], ["M9", 590.4, 38.33], ["M9", 590.4, 42.33],
  ["M9", 622.8, 30.33], ["M9", 622.8, 34.33], ["M9", 622.8, 38.33], ["M9", 622.8, 42.33],
  ["M9", 633.6, 30.33], ["M9", 633.6, 34.33], ["M9", 633.6, 38.33], ["M9", 633.6, 42.33],
  ["M9", 28.8, 70.33], ["M9", 28.8, 74.33], ["M9", 28.8, 78.33], ["M9", 28.8, 82.33],
  ["M9", 72.0, 70.33], ["M9", 72.0, 74.33], ["M9", 72.0, 78.33], ["M9", 72.0, 82.33],
  ["M9", 104.4, 70.33], ["M9", 104.4, 74.33], ["M9", 104.4, 78.33], ["M9", 104.4, 82.33],
  ["M9", 115.2, 70.33], ["M9", 115.2, 74.33], ["M9", 115.2, 78.33], ["M9", 115.2, 82.33],
  ["M9", 147.6, 70.33], ["M9", 147.6, 74.33], ["M9", 147.6, 78.33], ["M9", 147.6, 82.33],
  ["M9", 190.8, 70.33], ["M9", 190.8, 74.33], ["M9", 190.8, 78.33], ["M9", 190.8, 82.33],
  ["M9", 223.2, 70.33], ["M9", 223.2, 74.33], ["M9", 223.2, 78.33], ["M9", 223.2, 82.33],
  ["M9", 234.0, 70.33], ["M9", 234.0, 74.33], ["M9", 234.0, 78.33], ["M9", 234.0, 82.33],
  ["M9", 266.4, 70.33], ["M9", 266.4, 74.33], ["M9", 266.4, 78.33], ["M9", 266.4, 82.33],
  ["M9", 277.2, 70.33], ["M9", 277.2, 74.33], ["M9", 277.2, 78.33], ["M9", 277.2, 82.33],
  ["M9", 309.6, 70.33], ["M9", 309.6, 74.33], ["M9", 309.6, 78.33], ["M9", 309.6, 82.33],
  ["M9", 342.0, 70.33], ["M9", 342.0, 74.33], ["M9", 342.0, 78.33], ["M9", 342.0, 82.33],
  ["M9", 352.8, 70.33], ["M9", 352.8, 74.33], ["M9", 352.8, 78.33], ["M9", 352.8, 82.33],
  ["M9", 385.2, 70.33], ["M9", 385.2, 74.33], ["M9", 385.2, 78.33], ["M9", 385.2, 82.33],
  ["M9", 396.0, 70.33], ["M9", 396.0, 74.33], ["M9", 396.0, 78.33], ["M9", 396.0, 82.33],
  ["M9", 428.4, 70.33], ["M9", 428.4, 74.33], ["M9", 428.4, 78.33], ["M9", 428.4, 82.33],
  ["M9", 471.6, 70.33], ["M9", 471.6, 74.33], ["M9", 471.6, 78.33], ["M9", 471.6, 82.33],
  ["M9", 504.0, 70.33], ["M9", 504.0, 74.33], ["M9", 504.0, 78.33], ["M9", 504.0, 82.33],
  ["M9", 514.8, 70.33], ["M9", 514.8, 74.33], ["M9", 514.8, 78.33], ["M9", 514.8, 82.33],
  ["M9", 547.2, 70.33], ["M9", 547.2, 74.33], ["M9", 547.2, 78.33], ["M9", 547.2, 82.33],
  ["M9", 558.0, 70.33], ["M9", 558.0, 74.33], ["M9", 558.0, 78.33], ["M9", 558.0, 82.33],
  ["M9", 590.4, 70.33], ["M9", 590.4, 74.33], ["M9", 590.4, 78.33], ["M9", 590.4, 82.33],
  ["M9", 622.8, 70.33], ["M9", 622.8, 74.33], ["M9", 622.8, 78.33], ["M9", 622.8, 82.33],
  ["M9", 633.6, 70.33], ["M9", 633.6, 74.33], ["M9", 633.6, 78.33], ["M9", 633.6, 82.33],
  ["M9", 28.8, 110.33], ["M9", 28.8, 114.33], ["M9", 28.8, 118.33], ["M9", 28.8, 122.33],
  ["M9", 72.0, 110.33], ["M9", 72.0, 114.33], ["M9", 72.0, 118.33], ["M9", 72.0, 122.33],
  ["M9", 104.4, 110.33], ["M9", 104.4, 114.33], ["M9", 104.4, 118.33], ["M9", 104.4, 122.33],
  ["M9", 115.2, 110.33], ["M9", 115.2, 114.33], ["M9", 115.2, 118.33], ["M9", 115.2, 122.33],
  ["M9", 147.6, 110.33], ["M9", 147.6, 114.33], ["M9", 147.6, 118.33], ["M9", 147.6, 122.33],
  ["M9", 190.8, 110.33], ["M9", 190.8, 114.33], ["M9", 190.8, 118.33], ["M9", 190.8, 122.33],
  ["M9", 223.2, 110.33], ["M9", 223.2, 114.33], ["M9", 223.2, 118.33], ["M9", 223.2, 122.33],
  ["M9", 234.0, 110.33], ["M9", 234.0, 114.33], ["M9", 234.0, 118.33], ["M9", 234.0, 122.33],
  ["M9", 266.4, 110.33], ["M9", 266.4, 114.33], ["M9", 266.4, 118.33], ["M9", 266.4, 122.33],
  ["M9", 277.2, 110.33], ["M9", 277.2, 114.33], ["M9", 277.2, 118.33], ["M9", 277.2, 122.33],
  ["M9", 309.6, 110.33], ["M9", 309.6, 114.33], ["M9", 309.6, 118.33], ["M9", 309.6, 122.33],
  ["M9", 342.0, 110.33], ["M9", 342.0, 114.33], ["M9", 342.0, 118.33], ["M9", 342.0, 122.33],
  ["M9", 352.8, 110.33], ["M9", 352.8, 114.33], ["M9", 352.8, 118.33], ["M9", 352.8, 122.33],
  ["M9", 385.2, 110.33], ["M9", 385.2, 114.33], ["M9", 385.2, 118.33], ["M9", 385.2, 122.33],
  ["M9", 396.0, 110.33], ["M9", 396.0, 114.33], ["M9", 396.0, 118.33], ["M9", 396.0, 122.33],
  ["M9", 428.4, 110.33], ["M9", 428.4, 114.33], ["M9", 428.4, 118.33], ["M9", 428.4, 122.33],
  ["M9", 471.6, 110.33], ["M9", 471.6, 114.33], ["M9", 471.6, 118.33], ["M9", 471.6, 122.33],
  ["M9", 504.0, 110.33], ["M9", 504.0, 114.33], ["M9", 504.0, 118.33], ["M9", 504.0, 122.33],
  ["M9", 514.8, 110.33], ["M9", 514.8, 114.33], ["M9", 514.8, 118.33], ["M9", 514.8, 122.33],
  ["M9", 547.2, 110.33], ["M9", 547.2, 114.33], ["M9", 547.2, 118.33], ["M9", 547.2, 122.33],
  ["M9", 558.0, 110.33], ["M9", 558.0, 114.33], ["M9", 558.0, 118.33], ["M9", 558.0, 122.33],
  ["M9", 590.4, 110.33], ["M9", 590.4, 114.33], ["M9", 590.4, 118.33], ["M9", 590.4, 122.33],
  ["M9", 622.8, 110.33], ["M9", 622.8, 114.33], ["M9", 622.8, 118.33], ["M9", 622.8, 122.33],
  ["M9", 633.6, 110.33], ["M9", 633.6, 114.33], ["M9", 633.6, 118.33], ["M9", 633.6, 122.33],
  ["M9", 28.8, 150.33], ["M9", 28.8, 154.33], ["M9", 28.8, 158.33], ["M9", 28.8, 162.33],
  ["M9", 72.0, 150.33], ["M9", 72.0, 154.33], ["M9", 72.0, 158.33], ["M9", 72.0, 162.33],
  ["M9", 104.4, 150.33], ["M9", 104.4, 154.33], ["M9", 104.4, 158.33], ["M9", 104.4, 162.33],
  ["M9", 115.2, 150.33], ["M9", 115.2, 154.33], ["M9", 115.2, 158.33], ["M9", 115.2, 162.33],
  ["M9", 147.6, 150.33], ["M9", 147.6, 154.33], ["M9", 147.6, 158.33], ["M9", 147.6, 162.33],
  ["M9", 190.8, 150.33], ["M9", 190.8, 154.33], ["M9", 190.8, 158.33], ["M9", 190.8, 162.33],
  ["M9", 223.2, 150.33], ["M9", 223.2, 154.33], ["M9", 223.2, 158.33], ["M9", 223.2, 162.33],
  ["M9", 234.0, 150.33], ["M9", 234.0, 154.33], ["M9", 234.0, 158.33], ["M9", 234.0, 162.33],
  ["M9", 266.4, 150.33], ["M9", 266.4, 154.33], ["M9", 266.4, 158.33], ["M9", 266.4, 162.33],
  ["M9", 277.2, 150.33], ["M9", 277.2, 154.33], ["M9", 277.2, 158.33], ["M9", 277.2, 162.33],
  ["M9", 309.6, 150.33], ["M9", 309.6, 154.33], ["M9", 309.6, 158.33], ["M9", 309.6, 162.33],
  ["M9", 342.0, 150.33], ["M9", 342.0, 154.33], ["M9", 342.0, 158.33], ["M9", 342.0, 162.33],
  ["M9", 352.8, 150.33], ["M9", 352.8, 154.33], ["M9", 352.8, 158.33], ["M9", 352.8, 162.33],
  ["M9", 385.2, 150.33], ["M9", 385.2, 154.33], ["M9", 385.2, 158.33], ["M9", 385.2, 162.33],
  ["M9", 396.0, 150.33], ["M9", 396.0, 154.33], ["M9", 396.0, 158.33], ["M9", 396.0, 162.33],
  ["M9", 428.4, 150.33], ["M9", 428.4, 154.33], ["M9", 428.4, 158.33], ["M9", 428.4, 162.33],
  ["M9", 471.6, 150.33], ["M9", 471.6, 154.33], ["M9", 471.6, 158.33], ["M9", 471.6, 162.33],
  ["M9", 504.0, 150.33], ["M9", 504.0, 154.33], ["M9", 504.0, 158.33], ["M9", 504.0, 162.33],
  ["M9", 514.8, 150.33], ["M9", 514.8, 154.33], ["M9", 514.8, 158.33], ["M9", 514.8, 162.33],
  ["M9", 547.2, 150.33], ["M9", 547.2, 154.33], ["M9", 547.2, 158.33], ["M9", 547.2, 162.33],
  ["M9", 558.0, 150.33], ["M9", 558.0, 154.33], ["M9", 558.0, 158.33], ["M9", 558.0, 162.33],
  ["M9", 590.4, 150.33], ["M9", 590.4, 154.33], ["M9", 590.4, 158.33], ["M9", 590.4, 162.33],
  ["M9", 622.8, 150.33], ["M9", 622.8, 154.33], ["M9", 622.8, 158.33], ["M9", 622.8, 162.33],
  ["M9", 633.6, 150.33], ["M9", 633.6, 154.33], ["M9", 633.6, 158.33], ["M9", 633.6, 162.33],
  ["M9", 28.8, 190.33], ["M9", 28.8, 194.33], ["M9", 28.8, 198.33], ["M9", 28.8, 202.33],
  ["M9", 72.0, 190.33], ["M9", 72.0, 194.33], ["M9", 72.0, 198.33], ["M9", 72.0, 202.33],
  ["M9", 104.4, 190.33], ["M9", 104.4, 194.33], ["M9", 104.4, 198.33], ["M9", 104.4, 202.33],
  ["M9", 115.2, 190.33], ["M9", 115.2, 194.33], ["M9", 115.2, 198.33], ["M9", 115.2, 202.33],
  ["M9", 147.6, 190.33], ["M9", 147.6, 194.33], ["M9", 147.6, 198.33], ["M9", 147.6, 202.33],
  ["M9", 190.8, 190.33], ["M9", 190.8, 194.33], ["M9", 190.8, 198.33], ["M9", 190.8, 202.33],
  ["M9", 223.2, 190.33], ["M9", 223.2, 194.33], ["M9", 223.2, 198.33], ["M9", 223.2, 202.33],
  ["M9", 234.0, 190.33], ["M9", 234.0, 194.33], ["M9", 234.0, 198.33], ["M9", 234.0, 202.33],
  ["M9", 266.4, 190.33], ["M9", 266.4, 194.33], ["M9", 266.4, 198.33], ["M9", 266.4, 202.33],
  ["M9", 277.2, 190.33], ["M9", 277.2, 194.33], ["M9", 277.2, 198.33], ["M9", 277.2, 202.33],
  ["M9", 309.6, 190.33], ["M9", 309.6, 194.33], ["M9", 309.6, 198.33], ["M9", 309.6, 202.33],
  ["M9", 342.0, 190.33], ["M9", 342.0, 194.33], ["M9", 342.0, 198.33], ["M9", 342.0, 202.33],
  ["M9", 352.8, 190.33], ["M9", 352.8, 194.33], ["M9", 352.8, 198.33], ["M9", 352.8, 202.33],
  ["M9", 385.2, 190.33], ["M9", 385.2, 194.33], ["M9", 385.2, 198.33], ["M9", 385.2, 202.33],
  ["M9", 396.0, 190.33], ["M9", 396.0, 194.33], ["M9", 396.0, 198.33], ["M9", 396.0, 202.33],
  ["M9", 428.4, 190.33], ["M9", 428.4, 194.33], ["M9", 428.4, 198.33], ["M9", 428.4, 202.33],
  ["M9", 471.6, 190.33], ["M9", 471.6, 194.33], ["M9", 471.6, 198.33], ["M9", 471.6, 202.33],
  ["M9", 504.0, 190.33], ["M9", 504.0, 194.33], ["M9", 504.0, 198.33], ["M9", 504.0, 202.33],
  ["M9", 514.8, 190.33], ["M9", 514.8, 194.33], ["M9", 514.8, 198.33], ["M9", 514.8, 202.33],
  ["M9", 547.2, 190.33], ["M9", 547.2, 194.33], ["M9", 547.2, 198.33], ["M9", 547.2, 202.33],
  ["M9", 558.0, 190.33], ["M9", 558.0, 194.33], ["M9", 558.0, 198.33], ["M9", 558.0, 202.33],
  ["M9", 590.4, 190.33], ["M9", 590.4, 194.33], ["M9", 590.4, 198.33], ["M9", 590.4, 202.33],
  ["M9", 622.8, 190.33], ["M9", 622.8, 194.33], ["M9", 622.8, 198.33], ["M9", 622.8, 202.33],
  ["M9", 633.6, 190.33], ["M9", 633.6, 194.33], ["M9", 633.6, 198.33], ["M9", 633.6, 202.33],
  ["M9", 28.8, 230.33], ["M9", 28.8, 234.33], ["M9", 28.8, 238.33], ["M9", 28.8, 242.33],
  ["M9", 72.0, 230.33], ["M9", 72.0, 234.33], ["M9", 72.0, 238.33], ["M9", 72.0, 242.33],
  ["M9", 104.4, 230.33], ["M9", 104.4, 234.33], ["M9", 104.4, 238.33], ["M9", 104.4, 242.33],
  ["M9", 115.2, 230.33], ["M9", 115.2, 234.33], ["M9", 115.2, 238.33], ["M9", 115.2, 242.33],
  ["M9", 147.6, 230.33], ["M9", 147.6, 234.33], ["M9", 147.6, 238.33], ["M9", 147.6, 242.33],
  ["M9", 190.8, 230.33], ["M9", 190.8, 234.33], ["M9", 190.8, 238.33], ["M9", 190.8, 242.33],
  ["M9", 223.2, 230.33], ["M9", 223.2, 234.33], ["M9", 223.2, 238.33], ["M9", 223.2, 242.33],
  ["M9", 234.0, 230.33], ["M9", 234.0, 234.33], ["M9", 234.0, 238.33], ["M9", 234.0, 242.33],
  ["M9", 266.4, 230.33], ["M9", 266.4, 234.33], ["M9", 266.4, 238.33], ["M9", 266.4, 242.33],
  ["M9", 277.2, 230.33], ["M9", 277.2, 234.33], ["M9", 277.2, 238.33], ["M9", 277.2, 242.33],
  ["M9", 309.6, 230.33], ["M9", 309.6, 234.33], ["M9", 309.6, 238.33], ["M9", 309.6, 242.33],
  ["M9", 342.0, 230.33], ["M9", 342.0, 234.33], ["M9", 342.0, 238.33], ["M9", 342.0, 242.33],
  ["M9", 352.8, 230.33], ["M9", 352.8, 234.33], ["M9", 352.8, 238.33], ["M9", 352.8, 242.33],
  ["M9", 385.2, 230.33], ["M9", 385.2, 234.33], ["M9", 385.2, 238.33], ["M9", 385.2, 242.33],
  ["M9", 396.0, 230.33], ["M9", 396.0, 234.33], ["M9", 396.0, 238.33], ["M9", 396.0, 242.33],
  ["M9", 428.4, 230.33], ["M9", 428.4, 234.33], ["M9", 428.4, 238.33], ["M9", 428.4, 242.33],
  ["M9", 471.6, 230.33], ["M9", 471.6, 234.33], ["M9", 471.6, 238.33], ["M9", 471.6, 242.33],
  ["M9", 504.0, 230.33], ["M9", 504.0, 234.33], ["M9", 504.0, 238.33], ["M9", 504.0, 242.33],
  ["M9", 514.8, 230.33], ["M9", 514.8, 234.33], ["M9", 514.8, 238.33], ["M9", 514.8, 242.33],
  ["M9", 547.2, 230.33], ["M9", 547.2, 234.33], ["M9", 547.2, 238.33], ["M9", 547.2, 242.33],
  ["M9", 558.0, 230.33], ["M9", 558.0, 234.33], ["M9", 558.0, 238.33], ["M9", 558.0, 242.33],
  ["M9", 590.4, 230.33], ["M9", 590.4, 234.33], ["M9", 590.4, 238.33], ["M9", 590.4, 242.33],
  ["M9", 622.8, 230.33], ["M9", 622.8, 234.33], ["M9", 622.8, 238.33], ["M9", 622.8, 242.33],
  ["M9", 633.6, 230.33], ["M9", 633.6, 234.33], ["M9", 633.6, 238.33], ["M9", 633.6, 242.33],
  ["M9", 28.8, 270.33], ["M9", 28.8, 274.33], ["M9", 28.8, 278.33], ["M9", 28.8, 282.33],
  ["M9", 72.0, 270.33], ["M9", 72.0, 274.33], ["M9", 72.0, 278.33], ["M9", 72.0, 282.33],
  ["M9", 104.4, 270.33], ["M9", 104.4, 274.33], ["M9", 104.4, 278.33], ["M9", 104.4, 282.33],
  ["M9", 115.2, 270.33], ["M9", 115.2, 274.33], ["M9", 115.2, 278.33], ["M9", 115.2, 282.33],
  ["M9", 147.6, 270.33], ["M9", 147.6, 274.33], ["M9", 147.6, 278.33], ["M9", 147.6, 282.33],
  ["M9", 190.8, 270.33], ["M9", 190.8, 274.33], ["M9", 190.8, 278.33], ["M9", 190.8, 282.33],
  ["M9", 223.2, 270.33], ["M9", 223.2, 274.33], ["M9", 223.2, 278.33], ["M9", 223.2, 282.33],
  ["M9", 234.0, 270.33], ["M9", 234.0, 274.33], ["M9", 234.0, 278.33], ["M9", 234.0, 282.33],
  ["M9", 266.4, 270.33], ["M9", 266.4, 274.33], ["M9", 266.4, 278.33], ["M9", 266.4, 282.33],
  ["M9", 277.2, 270.33], ["M9", 277.2, 274.33], ["M9", 277.2, 278.33], ["M9", 277.2, 282.33],
  ["M9", 309.6, 270.33], ["M9", 309.6, 274.33], ["M9", 309.6, 278.33], ["M9", 309.6, 282.33],
  ["M9", 342.0, 270.33], ["M9", 342.0, 274.33], ["M9", 342.0, 278.33], ["M9", 342.0, 282.33],
  ["M9", 352.8, 270.33], ["M9", 352.8, 274.33], ["M9", 352.8, 278.33], ["M9", 352.8, 282.33],
  ["M9", 385.2, 270.33], ["M9", 385.2, 274.33], ["M9", 385.2, 278.33], ["M9", 385.2, 282.33],
  ["M9", 396.0, 270.33], ["M9", 396.0, 274.33], ["M9", 396.0, 278.33], ["M9", 396.0, 282.33],
  ["M9", 428.4, 270.33], ["M9", 428.4, 274.33], ["M9", 428.4, 278.33], ["M9", 428.4, 282.33],
  ["M9", 471.6, 270.33], ["M9", 471.6, 274.33], ["M9", 471.6, 278.33], ["M9", 471.6, 282.33],
  ["M9", 504.0, 270.33], ["M9", 504.0, 274.33], ["M9", 504.0, 278.33], ["M9", 504.0, 282.33],
  ["M9", 514.8, 270.33], ["M9", 514.8, 274.33], ["M9", 514.8, 278.33], ["M9", 514.8, 282.33],
  ["M9", 547.2, 270.33], ["M9", 547.2, 274.33], ["M9", 547.2, 278.33], ["M9", 547.2, 282.33],
  ["M9", 558.0, 270.33], ["M9", 558.0, 274.33], ["M9", 558.0, 278.33], ["M9", 558.0, 282.33],
  ["M9", 590.4, 270.33], ["M9", 590.4, 274.33], ["M9", 590.4, 278.33], ["M9", 590.4, 282.33],
  ["M9", 622.8, 270.33], ["M9", 622.8, 274.33], ["M9", 622.8, 278.33], ["M9", 622.8, 282.33],
  ["M9", 633.6, 270.33], ["M9", 633.6, 274.33], ["M9", 633.6, 278.33], ["M9", 633.6, 282.33],
]
sources.VSS = [
  ["M9", 4.0, 10.33], ["M9", 4.0, 14.33], ["M9", 4.0, 18.33], ["M9", 4.0, 22.33],
  ["M9", 14.8, 10.33], ["M9", 14.8, 14.33], ["M9", 14.8, 18.33], ["M9", 14.8, 22.33],
  ["M9", 47.2, 10.33], ["M9", 47.2, 14.33], ["M9", 47.2, 18.33], ["M9", 47.2, 22.33],
  ["M9", 58.0, 10.33], ["M9", 58.0, 14.33], ["M9", 58.0, 18.33], ["M9", 58.0, 22.33],
  ["M9", 90.4, 10.33], ["M9", 90.4, 14.33], ["M9", 90.4, 18.33], ["M9", 90.4, 22.33],
  ["M9", 122.8, 10.33], ["M9", 122.8, 14.33], ["M9", 122.8, 18.33], ["M9", 122.8, 22.33],
  ["M9", 133.6, 10.33], ["M9", 133.6, 14.33], ["M9", 133.6, 18.33], ["M9", 133.6, 22.33],
  ["M9", 166.0, 10.33], ["M9", 166.0, 14.33], ["M9", 166.0, 18.33], ["M9", 166.0, 22.33],
  ["M9", 176.8, 10.33], ["M9", 176.8, 14.33], ["M9", 176.8, 18.33], ["M9", 176.8, 22.33],
  ["M9", 209.2, 10.33], ["M9", 209.2, 14.33], ["M9", 209.2, 18.33], ["M9", 209.2, 22.33],
  ["M9", 252.4, 10.33], ["M9", 252.4, 14.33], ["M9", 252.4, 18.33], ["M9", 252.4, 22.33],
  ["M9", 284.8, 10.33], ["M9", 284.8, 14.33], ["M9", 284.8, 18.33], ["M9", 284.8, 22.33],
  ["M9", 295.6, 10.33], ["M9", 295.6, 14.33], ["M9", 295.6, 18.33], ["M9", 295.6, 22.33],
  ["M9", 328.0, 10.33], ["M9", 328.0, 14.33], ["M9", 328.0, 18.33], ["M9", 328.0, 22.33],
  ["M9", 371.2, 10.33], ["M9", 371.2, 14.33], ["M9", 371.2, 18.33], ["M9", 371.2, 22.33],
  ["M9", 403.6, 10.33], ["M9", 403.6, 14.33], ["M9", 403.6, 18.33], ["M9", 403.6, 22.33],
  ["M9", 414.4, 10.33], ["M9", 414.4, 14.33], ["M9", 414.4, 18.33], ["M9", 414.4, 22.33],
  ["M9", 446.8, 10.33], ["M9", 446.8, 14.33], ["M9", 446.8, 18.33], ["M9", 446.8, 22.33],
  ["M9", 457.6, 10.33], ["M9", 457.6, 14.33], ["M9", 457.6, 18.33], ["M9", 457.6, 22.33],
  ["M9", 490.0, 10.33], ["M9", 490.0, 14.33], ["M9", 490.0, 18.33], ["M9", 490.0, 22.33],
  ["M9", 522.4, 10.33], ["M9", 522.4, 14.33], ["M9", 522.4, 18.33], ["M9", 522.4, 22.33],
  ["M9", 533.2, 10.33], ["M9", 533.2, 14.33], ["M9", 533.2, 18.33], ["M9", 533.2, 22.33],
  ["M9", 565.6, 10.33], ["M9", 565.6, 14.33], ["M9", 565.6, 18.33], ["M9", 565.6, 22.33],
  ["M9", 576.4, 10.33], ["M9", 576.4, 14.33], ["M9", 576.4, 18.33], ["M9", 576.4, 22.33],
  ["M9", 608.8, 10.33], ["M9", 608.8, 14.33], ["M9", 608.8, 18.33], ["M9", 608.8, 22.33],
  ["M9", 652.0, 10.33], ["M9", 652.0, 14.33], ["M9", 652.0, 18.33], ["M9", 652.0, 22.33],
  ["M9", 4.0, 50.33], ["M9", 4.0, 54.33], ["M9", 4.0, 58.33], ["M9", 4.0, 62.33],
  ["M9", 14.8, 50.33], ["M9", 14.8, 54.33], ["M9", 14.8, 58.33], ["M9", 14.8, 62.33],
  ["M9", 47.2, 50.33], ["M9", 47.2, 54.33], ["M9", 47.2, 58.33], ["M9", 47.2, 62.33],
  ["M9", 58.0, 50.33], ["M9", 58.0, 54.33], ["M9", 58.0, 58.33], ["M9", 58.0, 62.33],
  ["M9", 90.4, 50.33], ["M9", 90.4, 54.33], ["M9", 90.4, 58.33], ["M9", 90.4, 62.33],
  ["M9", 122.8, 50.33], ["M9", 122.8, 54.33], ["M9", 122.8, 58.33], ["M9", 122.8, 62.33],
  ["M9", 133.6, 50.33], ["M9", 133.6, 54.33], ["M9", 133.6, 58.33], ["M9", 133.6, 62.33],
  ["M9", 166.0, 50.33], ["M9", 166.0, 54.33], ["M9", 166.0, 58.33], ["M9", 166.0, 62.33],
  ["M9", 176.8, 50.33], ["M9", 176.8, 54.33], ["M9", 176.8, 58.33], ["M9", 176.8, 62.33],
  ["M9", 209.2, 50.33], ["M9", 209.2, 54.33], ["M9", 209.2, 58.33], ["M9", 209.2, 62.33],
  ["M9", 252.4, 50.33], ["M9", 252.4, 54.33], ["M9", 252.4, 58.33], ["M9", 252.4, 62.33],
  ["M9", 284.8, 50.33], ["M9", 284.8, 54.33], ["M9", 284.8, 58.33], ["M9", 284.8, 62.33],
  ["M9", 295.6, 50.33], ["M9", 295.6, 54.33], ["M9", 295.6, 58.33], ["M9", 295.6, 62.33],
  ["M9", 328.0, 50.33], ["M9", 328.0, 54.33], ["M9", 328.0, 58.33], ["M9", 328.0, 62.33],
  ["M9", 371.2, 50.33], ["M9", 371.2, 54.33], ["M9", 371.2, 58.33], ["M9", 371.2, 62.33],
  ["M9", 403.6, 50.33], ["M9", 403.6, 54.33], ["M9", 403.6, 58.33], ["M9", 403.6, 62.33],
  ["M9", 414.4, 50.33], ["M9", 414.4, 54.33], ["M9", 414.4, 58.33], ["M9", 414.4, 62.33],
  ["M9", 446.8, 50.33], ["M9", 446.8, 54.33], ["M9", 446.8, 58.33], ["M9", 446.8, 62.33],
  ["M9", 457.6, 50.33], ["M9", 457.6, 54.33], ["M9", 457.6, 58.33], ["M9", 457.6, 62.33],
  ["M9", 490.0, 50.33], ["M9", 490.0, 54.33], ["M9", 490.0, 58.33], ["M9", 490.0, 62.33],
  ["M9", 522.4, 50.33], ["M9", 522.4, 54.33], ["M9", 522.4, 58.33], ["M9", 522.4, 62.33],
  ["M9", 533.2, 50.33], ["M9", 533.2, 54.33], ["M9", 533.2, 58.33], ["M9", 533.2, 62.33],
  ["M9", 565.6, 50.33], ["M9", 565.6, 54.33], ["M9", 565.6, 58.33], ["M9", 565.6, 62.33],
  ["M9", 576.4, 50.33], ["M9", 576.4, 54.33], ["M9", 576.4, 58.33], ["M9", 576.4, 62.33],
  ["M9", 608.8, 50.33], ["M9", 608.8, 54.33], ["M9", 608.8, 58.33], ["M9", 608.8, 62.33],
  ["M9", 652.0, 50.33], ["M9", 652.0, 54.33], ["M9", 652.0, 58.33], ["M9", 652.0, 62.33],
  ["M9", 4.0, 90.33], ["M9", 4.0, 94.33], ["M9", 4.0, 98.33], ["M9", 4.0, 102.33],
  ["M9", 14.8, 90.33], ["M9", 14.8, 94.33], ["M9", 14.8, 98.33], ["M9", 14.8, 102.33],
  ["M9", 47.2, 90.33], ["M9", 47.2, 94.33], ["M9", 47.2, 98.33], ["M9", 47.2, 102.33],
  ["M9", 58.0, 90.33], ["M9", 58.0, 94.33], ["M9", 58.0, 98.33], ["M9", 58.0, 102.33],
  ["M9", 90.4, 90.33], ["M9", 90.4, 94.33], ["M9", 90.4, 98.33], ["M9", 90.4, 102.33],
  ["M9", 122.8, 90.33], ["M9", 122.8, 94.33], ["M9", 122.8, 98.33], ["M9", 122.8, 102.33],
  ["M9", 133.6, 90.33], ["M9", 133.6, 94.33], ["M9", 133.6, 98.33], ["M9", 133.6, 102.33],
  ["M9", 166.0, 90.33], ["M9", 166.0, 94.33], ["M9", 166.0, 98.33], ["M9", 166.0, 102.33],
  ["M9", 176.8, 90.33], ["M9", 176.8, 94.33], ["M9", 176.8, 98.33], ["M9", 176.8, 102.33],
  ["M9", 209.2, 90.33], ["M9", 209.2, 94.33], ["M9", 209.2, 98.33], ["M9", 209.2, 102.33],
  ["M9", 252.4, 90.33], ["M9", 252.4, 94.33], ["M9", 252.4, 98.33], ["M9", 252.4, 102.33],
  ["M9", 284.8, 90.33], ["M9", 284.8, 94.33], ["M9", 284.8, 98.33], ["M9", 284.8, 102.33],
  ["M9", 295.6, 90.33], ["M9", 295.6, 94.33], ["M9", 295.6, 98.33], ["M9", 295.6, 102.33],
  ["M9", 328.0, 90.33], ["M9", 328.0, 94.33], ["M9", 328.0, 98.33], ["M9", 328.0, 102.33],
  ["M9", 371.2, 90.33], ["M9", 371.2, 94.33], ["M9", 371.2, 98.33], ["M9", 371.2, 102.33],
  ["M9", 403.6, 90.33], ["M9", 403.6, 94.33], ["M9", 403.6, 98.33], ["M9", 403.6, 102.33],
  ["M9", 414.4, 90.33], ["M9", 414.4, 94.33], ["M9", 414.4, 98.33], ["M9", 414.4, 102.33],
  ["M9", 446.8, 90.33], ["M9", 446.8, 94.33], ["M9", 446.8, 98.33], ["M9", 446.8, 102.33],
  ["M9", 457.6, 90.33], ["M9", 457.6, 94.33], ["M9", 457.6, 98.33], ["M9", 457.6, 102.33],
  ["M9", 490.0, 90.33], ["M9", 490.0, 94.33], ["M9", 490.0, 98.33], ["M9", 490.0, 102.33],
  ["M9", 522.4, 90.33], ["M9", 522.4, 94.33], ["M9", 522.4, 98.33], ["M9", 522.4, 102.33],
  ["M9", 533.2, 90.33], ["M9", 533.2, 94.33], ["M9", 533.2, 98.33], ["M9", 533.2, 102.33],
  ["M9", 565.6, 90.33], ["M9", 565.6, 94.33], ["M9", 565.6, 98.33], ["M9", 565.6, 102.33],
  ["M9", 576.4, 90.33], ["M9", 576.4, 94.33], ["M9", 576.4, 98.33], ["M9", 576.4, 102.33],
  ["M9", 608.8, 90.33], ["M9", 608.8, 94.33], ["M9", 608.8, 98.33], ["M9", 608.8, 102.33],
  ["M9", 652.0, 90.33], ["M9", 652.0, 94.33], ["M9", 652.0, 98.33], ["M9", 652.0, 102.33],
  ["M9", 4.0, 130.33], ["M9", 4.0, 134.33], ["M9", 4.0, 138.33], ["M9", 4.0, 142.33],
  ["M9", 14.8, 130.33], ["M9", 14.8, 134.33], ["M9", 14.8, 138.33], ["M9", 14.8, 142.33],
  ["M9", 47.2, 130.33], ["M9", 47.2, 134.33], ["M9", 47.2, 138.33], ["M9", 47.2, 142.33],
  ["M9", 58.0, 130.33], ["M9", 58.0, 134.33], ["M9", 58.0, 138.33], ["M9", 58.0, 142.33],
  ["M9", 90.4, 130.33], ["M9", 90.4, 134.33], ["M9", 90.4, 138.33], ["M9", 90.4, 142.33],
  ["M9", 122.8, 130.33], ["M9", 122.8, 134.33], ["M9", 122.8, 138.33], ["M9", 122.8, 142.33],
  ["M9", 133.6, 130.33], ["M9", 133.6, 134.33], ["M9", 133.6, 138.33], ["M9", 133.6, 142.33],
  ["M9", 166.0, 130.33], ["M9", 166.0, 134.33], ["M9", 166.0, 138.33], ["M9", 166.0, 142.33],
  ["M9", 176.8, 130.33], ["M9", 176.8, 134.33], ["M9", 176.8, 138.33], ["M9", 176.8, 142.33],
  ["M9", 209.2, 130.33], ["M9", 209.2, 134.33], ["M9", 209.2, 138.33], ["M9", 209.2, 142.33],
  ["M9", 252.4, 130.33], ["M9", 252.4, 134.33], ["M9", 252.4, 138.33], ["M9", 252.4, 142.33],
  ["M9", 284.8, 130.33], ["M9", 284.8, 134.33], ["M9", 284.8, 138.33], ["M9", 284.8, 142.33],
  ["M9", 295.6, 130.33], ["M9", 295.6, 134.33], ["M9", 295.6, 138.33], ["M9", 295.6, 142.33],
  ["M9", 328.0, 130.33], ["M9", 328.0, 134.33], ["M9", 328.0, 138.33], ["M9", 328.0, 142.33],
  ["M9", 371.2, 130.33], ["M9", 371.2, 134.33], ["M9", 371.2, 138.33], ["M9", 371.2, 142.33],
  ["M9", 403.6, 130.33], ["M9", 403.6, 134.33], ["M9", 403.6, 138.33], ["M9", 403.6, 142.33],
  ["M9", 414.4, 130.33], ["M9", 414.4, 134.33], ["M9", 414.4, 138.33], ["M9", 414.4, 142.33],
  ["M9", 446.8, 130.33], ["M9", 446.8, 134.33], ["M9", 446.8, 138.33], ["M9", 446.8, 142.33],
  ["M9", 457.6, 130.33], ["M9", 457.6, 134.33], ["M9", 457.6, 138.33], ["M9", 457.6, 142.33],
  ["M9", 490.0, 130.33], ["M9", 490.0, 134.33], ["M9", 490.0, 138.33], ["M9", 490.0, 142.33],
  ["M9", 522.4, 130.33], ["M9", 522.4, 134.33], ["M9", 522.4, 138.33], ["M9", 522.4, 142.33],
  ["M9", 533.2, 130.33], ["M9", 533.2, 134.33], ["M9", 533.2, 138.33], ["M9", 533.2, 142.33],
  ["M9", 565.6, 130.33], ["M9", 565.6, 134.33], ["M9", 565.6, 138.33], ["M9", 565.6, 142.33],
  ["M9", 576.4, 130.33], ["M9", 576.4, 134.33], ["M9", 576.4, 138.33], ["M9", 576.4, 142.33],
  ["M9", 608.8, 130.33], ["M9", 608.8, 134.33], ["M9", 608.8, 138.33], ["M9", 608.8, 142.33],
  ["M9", 652.0, 130.33], ["M9", 652.0, 134.33], ["M9", 652.0, 138.33], ["M9", 652.0, 142.33],
  ["M9", 4.0, 170.33], ["M9", 4.0, 174.33], ["M9", 4.0, 178.33], ["M9", 4.0, 182.33],
  ["M9", 14.8, 170.33], ["M9", 14.8, 174.33], ["M9", 14.8, 178.33], ["M9", 14.8, 182.33],
  ["M9", 47.2, 170.33], ["M9", 47.2, 174.33], ["M9", 47.2, 178.33], ["M9", 47.2, 182.33],
  ["M9", 58.0, 170.33], ["M9", 58.0, 174.33], ["M9", 58.0, 178.33], ["M9", 58.0, 182.33],
  ["M9", 90.4, 170.33], ["M9", 90.4, 174.33], ["M9", 90.4, 178.33], ["M9", 90.4, 182.33],
  ["M9", 122.8, 170.33], ["M9", 122.8, 174.33], ["M9", 122.8, 178.33], ["M9", 122.8, 182.33],
  ["M9", 133.6, 170.33], ["M9", 133.6, 174.33], ["M9", 133.6, 178.33], ["M9", 133.6, 182.33],
  ["M9", 166.0, 170.33], ["M9", 166.0, 174.33], ["M9", 166.0, 178.33], ["M9", 166.0, 182.33],
  ["M9", 176.8, 170.33], ["M9", 176.8, 174.33], ["M9", 176.8, 178.33], ["M9", 176.8, 182.33],
  ["M9", 209.2, 170.33], ["M9", 209.2, 174.33], ["M9", 209.2, 178.33], ["M9", 209.2, 182.33],
  ["M9", 252.4, 170.33], ["M9", 252.4, 174.33], ["M9", 252.4, 178.33], ["M9", 252.4, 182.33],
  ["M9", 284.8, 170.33], ["M9", 284.8, 174.33], ["M9", 284.8, 178.33], ["M9", 284.8, 182.33],
  ["M9", 295.6, 170.33], ["M9", 295.6, 174.33], ["M9", 295.6, 178.33], ["M9", 295.6, 182.33],
  ["M9", 328.0, 170.33], ["M9", 328.0, 174.33], ["M9", 328.0, 178.33], ["M9", 328.0, 182.33],
  ["M9", 371.2, 170.33], ["M9", 371.2, 174.33], ["M9", 371.2, 178.33], ["M9", 371.2, 182.33],
  ["M9", 403.6, 170.33], ["M9", 403.6, 174.33], ["M9", 403.6, 178.33], ["M9", 403.6, 182.33],
  ["M9", 414.4, 170.33], ["M9", 414.4, 174.33], ["M9", 414.4, 178.33], ["M9", 414.4, 182.33],
  ["M9", 446.8, 170.33], ["M9", 446.8, 174.33], ["M9", 446.8, 178.33], ["M9", 446.8, 182.33],
  ["M9", 457.6, 170.33], ["M9", 457.6, 174.33], ["M9", 457.6, 178.33], ["M9", 457.6, 182.33],
  ["M9", 490.0, 170.33], ["M9", 490.0, 174.33], ["M9", 490.0, 178.33], ["M9", 490.0, 182.33],
  ["M9", 522.4, 170.33], ["M9", 522.4, 174.33], ["M9", 522.4, 178.33], ["M9", 522.4, 182.33],
  ["M9", 533.2, 170.33], ["M9", 533.2, 174.33], ["M9", 533.2, 178.33], ["M9", 533.2, 182.33],
  ["M9", 565.6, 170.33], ["M9", 565.6, 174.33], ["M9", 565.6, 178.33], ["M9", 565.6, 182.33],
  ["M9", 576.4, 170.33], ["M9", 576.4, 174.33], ["M9", 576.4, 178.33], ["M9", 576.4, 182.33],
  ["M9", 608.8, 170.33], ["M9", 608.8, 174.33], ["M9", 608.8, 178.33], ["M9", 608.8, 182.33],
  ["M9", 652.0, 170.33], ["M9", 652.0, 174.33], ["M9", 652.0, 178.33], ["M9", 652.0, 182.33],
  ["M9", 4.0, 210.33], ["M9", 4.0, 214.33], ["M9", 4.0, 218.33], ["M9", 4.0, 222.33],
  ["M9", 14.8, 210.33], ["M9", 14.8, 214.33], ["M9", 14.8, 218.33], ["M9", 14.8, 222.33],
  ["M9", 47.2, 210.33], ["M9", 47.2, 214.33], ["M9", 47.2, 218.33], ["M9", 47.2, 222.33],
  ["M9", 58.0, 210.33], ["M9", 58.0, 214.33], ["M9", 58.0, 218.33], ["M9", 58.0, 222.33],
  ["M9", 90.4, 210.33], ["M9", 90.4, 214.33], ["M9", 90.4, 218.33], ["M9", 90.4, 222.33],
  ["M9", 122.8, 210.33], ["M9", 122.8, 214.33], ["M9", 122.8, 218.33], ["M9", 122.8, 222.33],
  ["M9", 133.6, 210.33], ["M9", 133.6, 214.33], ["M9", 133.6, 218.33], ["M9", 133.6, 222.33],
  ["M9", 166.0, 210.33], ["M9", 166.0, 214.33], ["M9", 166.0, 218.33], ["M9", 166.0, 222.33],
  ["M9", 176.8, 210.33], ["M9", 176.8, 214.33], ["M9", 176.8, 218.33], ["M9", 176.8, 222.33],
  ["M9", 209.2, 210.33], ["M9", 209.2, 214.33], ["M9", 209.2, 218.33], ["M9", 209.2, 222.33],
  ["M9", 252.4, 210.33], ["M9", 252.4, 214.33], ["M9", 252.4, 218.33], ["M9", 252.4, 222.33],
  ["M9", 284.8, 210.33], ["M9", 284.8, 214.33], ["M9", 284.8, 218.33], ["M9", 284.8, 222.33],
  ["M9", 295.6, 210.33], ["M9", 295.6, 214.33], ["M9", 295.6, 218.33], ["M9", 295.6, 222.33],
  ["M9", 328.0, 210.33], ["M9", 328.0, 214.33], ["M9", 328.0, 218.33], ["M9", 328.0, 222.33],
  ["M9", 371.2, 210.33], ["M9", 371.2, 214.33], ["M9", 371.2, 218.33], ["M9", 371.2, 222.33],
  ["M9", 403.6, 210.33], ["M9", 403.6, 214.33], ["M9", 403.6, 218.33], ["M9", 403.6, 222.33],
  ["M9", 414.4, 210.33], ["M9", 414.4, 214.33], ["M9", 414.4, 218.33], ["M9", 414.4, 222.33],
  ["M9", 446.8, 210.33], ["M9", 446.8, 214.33], ["M9", 446.8, 218.33], ["M9", 446.8, 222.33],
  ["M9", 457.6, 210.33], ["M9", 457.6, 214.33], ["M9", 457.6, 218.33], ["M9", 457.6, 222.33],
  ["M9", 490.0, 210.33], ["M9", 490.0, 214.33], ["M9", 490.0, 218.33], ["M9", 490.0, 222.33],
  ["M9", 522.4, 210.33], ["M9", 522.4, 214.33], ["M9", 522.4, 218.33], ["M9", 522.4, 222.33],
  ["M9", 533.2, 210.33], ["M9", 533.2, 214.33], ["M9", 533.2, 218.33], ["M9", 533.2, 222.33],
  ["M9", 565.6, 210.33], ["M9", 565.6, 214.33], ["M9", 565.6, 218.33], ["M9", 565.6, 222.33],
  ["M9", 576.4, 210.33], ["M9", 576.4, 214.33], ["M9", 576.4, 218.33], ["M9", 576.4, 222.33],
  ["M9", 608.8, 210.33], ["M9", 608.8, 214.33], ["M9", 608.8, 218.33], ["M9", 608.8, 222.33],
  ["M9", 652.0, 210.33], ["M9", 652.0, 214.33], ["M9", 652.0, 218.33], ["M9", 652.0, 222.33],
  ["M9", 4.0, 250.33], ["M9", 4.0, 254.33], ["M9", 4.0, 258.33], ["M9", 4.0, 262.33],
  ["M9", 14.8, 250.33], ["M9", 14.8, 254.33], ["M9", 14.8, 258.33], ["M9", 14.8, 262.33],
  ["M9", 47.2, 250.33], ["M9", 47.2, 254.33], ["M9", 47.2, 258.33], ["M9", 47.2, 262.33],
  ["M9", 58.0, 250.33], ["M9", 58.0, 254.33], ["M9", 58.0, 258.33], ["M9", 58.0, 262.33],
  ["M9", 90.4, 250.33], ["M9", 90.4, 254.33], ["M9", 90.4, 258.33], ["M9", 90.4, 262.33],
  ["M9", 122.8, 250.33], ["M9", 122.8, 254.33], ["M9", 122.8, 258.33], ["M9", 122.8, 262.33],
  ["M9", 133.6, 250.33], ["M9", 133.6, 254.33], ["M9", 133.6, 258.33], ["M9", 133.6, 262.33],
  ["M9", 166.0, 250.33], ["M9", 166.0, 254.33], ["M9", 166.0, 258.33], ["M9", 166.0, 262.33],
  ["M9", 176.8, 250.33], ["M9", 176.8, 254.33], ["M9", 176.8, 258.33], ["M9", 176.8, 262.33],
  ["M9", 209.2, 250.33], ["M9", 209.2, 254.33], ["M9", 209.2, 258.33], ["M9", 209.2, 262.33],
  ["M9", 252.4, 250.33], ["M9", 252.4, 254.33], ["M9", 252.4, 258.33], ["M9", 252.4, 262.33],
  ["M9", 284.8, 250.33], ["M9", 284.8, 254.33], ["M9", 284.8, 258.33], ["M9", 284.8, 262.33],
  ["M9", 295.6, 250.33], ["M9", 295.6, 254.33], ["M9", 295.6, 258.33], ["M9", 295.6, 262.33],
  ["M9", 328.0, 250.33], ["M9", 328.0, 254.33], ["M9", 328.0, 258.33], ["M9", 328.0, 262.33],
  ["M9", 371.2, 250.33], ["M9", 371.2, 254.33], ["M9", 371.2, 258.33], ["M9", 371.2, 262.33],
  ["M9", 403.6, 250.33], ["M9", 403.6, 254.33], ["M9", 403.6, 258.33], ["M9", 403.6, 262.33],
  ["M9", 414.4, 250.33], ["M9", 414.4, 254.33], ["M9", 414.4, 258.33], ["M9", 414.4, 262.33],
  ["M9", 446.8, 250.33], ["M9", 446.8, 254.33], ["M9", 446.8, 258.33], ["M9", 446.8, 262.33],
  ["M9", 457.6, 250.33], ["M9", 457.6, 254.33], ["M9", 457.6, 258.33], ["M9", 457.6, 262.33],
  ["M9", 490.0, 250.33], ["M9", 490.0, 254.33], ["M9", 490.0, 258.33], ["M9", 490.0, 262.33],
  ["M9", 522.4, 250.33], ["M9", 522.4, 254.33], ["M9", 522.4, 258.33], ["M9", 522.4, 262.33],
  ["M9", 533.2, 250.33], ["M9", 533.2, 254.33], ["M9", 533.2, 258.33], ["M9", 533.2, 262.33],
  ["M9", 565.6, 250.33], ["M9", 565.6, 254.33], ["M9", 565.6, 258.33], ["M9", 565.6, 262.33],
  ["M9", 576.4, 250.33], ["M9", 576.4, 254.33], ["M9", 576.4, 258.33], ["M9", 576.4, 262.33],
  ["M9", 608.8, 250.33], ["M9", 608.8, 254.33], ["M9", 608.8, 258.33], ["M9", 608.8, 262.33],
  ["M9", 652.0, 250.33], ["M9", 652.0, 254.33], ["M9", 652.0, 258.33], ["M9", 652.0, 262.33],
  ["M9", 4.0, 290.33], ["M9", 4.0, 294.33], ["M9", 4.0, 298.33], ["M9", 4.0, 302.33],
  ["M9", 14.8, 290.33], ["M9", 14.8, 294.33], ["M9", 14.8, 298.33], ["M9", 14.8, 302.33],
  ["M9", 47.2, 290.33], ["M9", 47.2, 294.33], ["M9", 47.2, 298.33], ["M9", 47.2, 302.33],
  ["M9", 58.0, 290.33], ["M9", 58.0, 294.33], ["M9", 58.0, 298.33], ["M9", 58.0, 302.33],
  ["M9", 90.4, 290.33], ["M9", 90.4, 294.33], ["M9", 90.4, 298.33], ["M9", 90.4, 302.33],
  ["M9", 122.8, 290.33], ["M9", 122.8, 294.33], ["M9", 122.8, 298.33], ["M9", 122.8, 302.33],
  ["M9", 133.6, 290.33], ["M9", 133.6, 294.33], ["M9", 133.6, 298.33], ["M9", 133.6, 302.33],
  ["M9", 166.0, 290.33], ["M9", 166.0, 294.33], ["M9", 166.0, 298.33], ["M9", 166.0, 302.33],
  ["M9", 176.8, 290.33], ["M9", 176.8, 294.33], ["M9", 176.8, 298.33], ["M9", 176.8, 302.33],
  ["M9", 209.2, 290.33], ["M9", 209.2, 294.33], ["M9", 209.2, 298.33], ["M9", 209.2, 302.33],
  ["M9", 252.4, 290.33], ["M9", 252.4, 294.33], ["M9", 252.4, 298.33], ["M9", 252.4, 302.33],
  ["M9", 284.8, 290.33], ["M9", 284.8, 294.33], ["M9", 284.8, 298.33], ["M9", 284.8, 302.33],
  ["M9", 295.6, 290.33], ["M9", 295.6, 294.33], ["M9", 295.6, 298.33], ["M9", 295.6, 302.33],
  ["M9", 328.0, 290.33], ["M9", 328.0, 294.33], ["M9", 328.0, 298.33], ["M9", 328.0, 302.33],
  ["M9", 371.2, 290.33], ["M9", 371.2, 294.33], ["M9", 371.2, 298.33], ["M9", 371.2, 302.33],
  ["M9", 403.6, 290.33], ["M9", 403.6, 294.33], ["M9", 403.6, 298.33], ["M9", 403.6, 302.33],
  ["M9", 414.4, 290.33], ["M9", 414.4, 294.33], ["M9", 414.4, 298.33], ["M9", 414.4, 302.33],
  ["M9", 446.8, 290.33], ["M9", 446.8, 294.33], ["M9", 446.8, 298.33], ["M9", 446.8, 302.33],
  ["M9", 457.6, 290.33], ["M9", 457.6, 294.33], ["M9", 457.6, 298.33], ["M9", 457.6, 302.33],
  ["M9", 490.0, 290.33], ["M9", 490.0, 294.33], ["M9", 490.0, 298.33], ["M9", 490.0, 302.33],
  ["M9", 522.4, 290.33], ["M9", 522.4, 294.33], ["M9", 522.4, 298.33], ["M9", 522.4, 302.33],
  ["M9", 533.2, 290.33], ["M9", 533.2, 294.33], ["M9", 533.2, 298.33], ["M9", 533.2, 302.33],
  ["M9", 565.6, 290.33], ["M9", 565.6, 294.33], ["M9", 565.6, 298.33], ["M9", 565.6, 302.33],
  ["M9", 576.4, 290.33], ["M9", 576.4, 294.33], ["M9", 576.4, 298.33], ["M9", 576.4, 302.33],
  ["M9", 608.8, 290.33], ["M9", 608.8, 294.33], ["M9", 608.8, 298.33], ["M9", 608.8, 302.33],
  ["M9", 652.0, 290.33], ["M9", 652.0, 294.33], ["M9", 652.0, 298.33], ["M9", 652.0, 302.33],
]
# bumps end

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The latency bound of the ECO is the locked one on bench_head_latency_cycles.
[[goal]]
figure = "bench_stride_sectors_per_kcycle"
min    = 1000
