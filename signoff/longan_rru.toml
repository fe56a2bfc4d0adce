# ============================================================================
# longan_rru.toml  sign-off configuration of the top level
# ============================================================================

include  = "signoff/longan_rru.limits.toml"
design   = "designs/longan_rru.json"
patience = 4

[files]
synth = "build/longan_rru/1_synth.v"
def   = "build/longan_rru/8_final.def"
gds   = "build/longan_rru/8_final.gds"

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
name = "rru_slice"
lef  = "build/longan_rru/slice/rru_slice.lef"
gds  = "build/rru_slice/6_final.gds"
lib  = { slow = "build/rru_slice/views/rru_slice_ss.lib", fast = "build/rru_slice/views/rru_slice_ff.lib", typical = "build/rru_slice/views/rru_slice_tt.lib" }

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
  ["M9", 7.2, 10.33], ["M9", 7.2, 14.33], ["M9", 7.2, 18.33], ["M9", 7.2, 22.33],
  ["M9", 18.0, 10.33], ["M9", 18.0, 14.33], ["M9", 18.0, 18.33], ["M9", 18.0, 22.33],
  ["M9", 50.4, 10.33], ["M9", 50.4, 14.33], ["M9", 50.4, 18.33], ["M9", 50.4, 22.33],
  ["M9", 82.8, 10.33], ["M9", 82.8, 14.33], ["M9", 82.8, 18.33], ["M9", 82.8, 22.33],
  ["M9", 93.6, 10.33], ["M9", 93.6, 14.33], ["M9", 93.6, 18.33], ["M9", 93.6, 22.33],
  ["M9", 126.0, 10.33], ["M9", 126.0, 14.33], ["M9", 126.0, 18.33], ["M9", 126.0, 22.33],
  ["M9", 136.8, 10.33], ["M9", 136.8, 14.33], ["M9", 136.8, 18.33], ["M9", 136.8, 22.33],
  ["M9", 169.2, 10.33], ["M9", 169.2, 14.33], ["M9", 169.2, 18.33], ["M9", 169.2, 22.33],
  ["M9", 212.4, 10.33], ["M9", 212.4, 14.33], ["M9", 212.4, 18.33], ["M9", 212.4, 22.33],
  ["M9", 244.8, 10.33], ["M9", 244.8, 14.33], ["M9", 244.8, 18.33], ["M9", 244.8, 22.33],
  ["M9", 255.6, 10.33], ["M9", 255.6, 14.33], ["M9", 255.6, 18.33], ["M9", 255.6, 22.33],
  ["M9", 288.0, 10.33], ["M9", 288.0, 14.33], ["M9", 288.0, 18.33], ["M9", 288.0, 22.33],
  ["M9", 331.2, 10.33], ["M9", 331.2, 14.33], ["M9", 331.2, 18.33], ["M9", 331.2, 22.33],
  ["M9", 363.6, 10.33], ["M9", 363.6, 14.33], ["M9", 363.6, 18.33], ["M9", 363.6, 22.33],
  ["M9", 374.4, 10.33], ["M9", 374.4, 14.33], ["M9", 374.4, 18.33], ["M9", 374.4, 22.33],
  ["M9", 406.8, 10.33], ["M9", 406.8, 14.33], ["M9", 406.8, 18.33], ["M9", 406.8, 22.33],
  ["M9", 417.6, 10.33], ["M9", 417.6, 14.33], ["M9", 417.6, 18.33], ["M9", 417.6, 22.33],
  ["M9", 450.0, 10.33], ["M9", 450.0, 14.33], ["M9", 450.0, 18.33], ["M9", 450.0, 22.33],
  ["M9", 482.4, 10.33], ["M9", 482.4, 14.33], ["M9", 482.4, 18.33], ["M9", 482.4, 22.33],
  ["M9", 493.2, 10.33], ["M9", 493.2, 14.33], ["M9", 493.2, 18.33], ["M9", 493.2, 22.33],
  ["M9", 525.6, 10.33], ["M9", 525.6, 14.33], ["M9", 525.6, 18.33], ["M9", 525.6, 22.33],
  ["M9", 536.4, 10.33], ["M9", 536.4, 14.33], ["M9", 536.4, 18.33], ["M9", 536.4, 22.33],
  ["M9", 568.8, 10.33], ["M9", 568.8, 14.33], ["M9", 568.8, 18.33], ["M9", 568.8, 22.33],
  ["M9", 612.0, 10.33], ["M9", 612.0, 14.33], ["M9", 612.0, 18.33], ["M9", 612.0, 22.33],
  ["M9", 644.4, 10.33], ["M9", 644.4, 14.33], ["M9", 644.4, 18.33], ["M9", 644.4, 22.33],
  ["M9", 655.2, 10.33], ["M9", 655.2, 14.33], ["M9", 655.2, 18.33], ["M9", 655.2, 22.33],
  ["M9", 7.2, 50.33], ["M9", 7.2, 54.33], ["M9", 7.2, 58.33], ["M9", 7.2, 62.33],
  ["M9", 18.0, 50.33], ["M9", 18.0, 54.33], ["M9", 18.0, 58.33], ["M9", 18.0, 62.33],
  ["M9", 50.4, 50.33], ["M9", 50.4, 54.33], ["M9", 50.4, 58.33], ["M9", 50.4, 62.33],
  ["M9", 82.8, 50.33], ["M9", 82.8, 54.33], ["M9", 82.8, 58.33], ["M9", 82.8, 62.33],
  ["M9", 93.6, 50.33], ["M9", 93.6, 54.33], ["M9", 93.6, 58.33], ["M9", 93.6, 62.33],
  ["M9", 126.0, 50.33], ["M9", 126.0, 54.33], ["M9", 126.0, 58.33], ["M9", 126.0, 62.33],
  ["M9", 136.8, 50.33], ["M9", 136.8, 54.33], ["M9", 136.8, 58.33], ["M9", 136.8, 62.33],
  ["M9", 169.2, 50.33], ["M9", 169.2, 54.33], ["M9", 169.2, 58.33], ["M9", 169.2, 62.33],
  ["M9", 212.4, 50.33], ["M9", 212.4, 54.33], ["M9", 212.4, 58.33], ["M9", 212.4, 62.33],
  ["M9", 244.8, 50.33], ["M9", 244.8, 54.33], ["M9", 244.8, 58.33], ["M9", 244.8, 62.33],
  ["M9", 255.6, 50.33], ["M9", 255.6, 54.33], ["M9", 255.6, 58.33], ["M9", 255.6, 62.33],
  ["M9", 288.0, 50.33], ["M9", 288.0, 54.33], ["M9", 288.0, 58.33], ["M9", 288.0, 62.33],
  ["M9", 331.2, 50.33], ["M9", 331.2, 54.33], ["M9", 331.2, 58.33], ["M9", 331.2, 62.33],
  ["M9", 363.6, 50.33], ["M9", 363.6, 54.33], ["M9", 363.6, 58.33], ["M9", 363.6, 62.33],
  ["M9", 374.4, 50.33], ["M9", 374.4, 54.33], ["M9", 374.4, 58.33], ["M9", 374.4, 62.33],
  ["M9", 406.8, 50.33], ["M9", 406.8, 54.33], ["M9", 406.8, 58.33], ["M9", 406.8, 62.33],
  ["M9", 417.6, 50.33], ["M9", 417.6, 54.33], ["M9", 417.6, 58.33], ["M9", 417.6, 62.33],
  ["M9", 450.0, 50.33], ["M9", 450.0, 54.33], ["M9", 450.0, 58.33], ["M9", 450.0, 62.33],
  ["M9", 482.4, 50.33], ["M9", 482.4, 54.33], ["M9", 482.4, 58.33], ["M9", 482.4, 62.33],
  ["M9", 493.2, 50.33], ["M9", 493.2, 54.33], ["M9", 493.2, 58.33], ["M9", 493.2, 62.33],
  ["M9", 525.6, 50.33], ["M9", 525.6, 54.33], ["M9", 525.6, 58.33], ["M9", 525.6, 62.33],
  ["M9", 536.4, 50.33], ["M9", 536.4, 54.33], ["M9", 536.4, 58.33], ["M9", 536.4, 62.33],
  ["M9", 568.8, 50.33], ["M9", 568.8, 54.33], ["M9", 568.8, 58.33], ["M9", 568.8, 62.33],
  ["M9", 612.0, 50.33], ["M9", 612.0, 54.33], ["M9", 612.0, 58.33], ["M9", 612.0, 62.33],
  ["M9", 644.4, 50.33], ["M9", 644.4, 54.33], ["M9", 644.4, 58.33], ["M9", 644.4, 62.33],
  ["M9", 655.2, 50.33], ["M9", 655.2, 54.33], ["M9", 655.2, 58.33], ["M9", 655.2, 62.33],
  ["M9", 7.2, 90.33], ["M9", 7.2, 94.33], ["M9", 7.2, 98.33], ["M9", 7.2, 102.33],
  ["M9", 18.0, 90.33], ["M9", 18.0, 94.33], ["M9", 18.0, 98.33], ["M9", 18.0, 102.33],
  ["M9", 50.4, 90.33], ["M9", 50.4, 94.33], ["M9", 50.4, 98.33], ["M9", 50.4, 102.33],
  ["M9", 82.8, 90.33], ["M9", 82.8, 94.33], ["M9", 82.8, 98.33], ["M9", 82.8, 102.33],
  ["M9", 93.6, 90.33], ["M9", 93.6, 94.33], ["M9", 93.6, 98.33], ["M9", 93.6, 102.33],
  ["M9", 126.0, 90.33], ["M9", 126.0, 94.33], ["M9", 126.0, 98.33], ["M9", 126.0, 102.33],
  ["M9", 136.8, 90.33], ["M9", 136.8, 94.33], ["M9", 136.8, 98.33], ["M9", 136.8, 102.33],
  ["M9", 169.2, 90.33], ["M9", 169.2, 94.33], ["M9", 169.2, 98.33], ["M9", 169.2, 102.33],
  ["M9", 212.4, 90.33], ["M9", 212.4, 94.33], ["M9", 212.4, 98.33], ["M9", 212.4, 102.33],
  ["M9", 244.8, 90.33], ["M9", 244.8, 94.33], ["M9", 244.8, 98.33], ["M9", 244.8, 102.33],
  ["M9", 255.6, 90.33], ["M9", 255.6, 94.33], ["M9", 255.6, 98.33], ["M9", 255.6, 102.33],
  ["M9", 288.0, 90.33], ["M9", 288.0, 94.33], ["M9", 288.0, 98.33], ["M9", 288.0, 102.33],
  ["M9", 331.2, 90.33], ["M9", 331.2, 94.33], ["M9", 331.2, 98.33], ["M9", 331.2, 102.33],
  ["M9", 363.6, 90.33], ["M9", 363.6, 94.33], ["M9", 363.6, 98.33], ["M9", 363.6, 102.33],
  ["M9", 374.4, 90.33], ["M9", 374.4, 94.33], ["M9", 374.4, 98.33], ["M9", 374.4, 102.33],
  ["M9", 406.8, 90.33], ["M9", 406.8, 94.33], ["M9", 406.8, 98.33], ["M9", 406.8, 102.33],
  ["M9", 417.6, 90.33], ["M9", 417.6, 94.33], ["M9", 417.6, 98.33], ["M9", 417.6, 102.33],
  ["M9", 450.0, 90.33], ["M9", 450.0, 94.33], ["M9", 450.0, 98.33], ["M9", 450.0, 102.33],
  ["M9", 482.4, 90.33], ["M9", 482.4, 94.33], ["M9", 482.4, 98.33], ["M9", 482.4, 102.33],
  ["M9", 493.2, 90.33], ["M9", 493.2, 94.33], ["M9", 493.2, 98.33], ["M9", 493.2, 102.33],
  ["M9", 525.6, 90.33], ["M9", 525.6, 94.33], ["M9", 525.6, 98.33], ["M9", 525.6, 102.33],
  ["M9", 536.4, 90.33], ["M9", 536.4, 94.33], ["M9", 536.4, 98.33], ["M9", 536.4, 102.33],
  ["M9", 568.8, 90.33], ["M9", 568.8, 94.33], ["M9", 568.8, 98.33], ["M9", 568.8, 102.33],
  ["M9", 612.0, 90.33], ["M9", 612.0, 94.33], ["M9", 612.0, 98.33], ["M9", 612.0, 102.33],
  ["M9", 644.4, 90.33], ["M9", 644.4, 94.33], ["M9", 644.4, 98.33], ["M9", 644.4, 102.33],
  ["M9", 655.2, 90.33], ["M9", 655.2, 94.33], ["M9", 655.2, 98.33], ["M9", 655.2, 102.33],
  ["M9", 7.2, 130.33], ["M9", 7.2, 134.33], ["M9", 7.2, 138.33], ["M9", 7.2, 142.33],
  ["M9", 18.0, 130.33], ["M9", 18.0, 134.33], ["M9", 18.0, 138.33], ["M9", 18.0, 142.33],
  ["M9", 50.4, 130.33], ["M9", 50.4, 134.33], ["M9", 50.4, 138.33], ["M9", 50.4, 142.33],
  ["M9", 82.8, 130.33], ["M9", 82.8, 134.33], ["M9", 82.8, 138.33], ["M9", 82.8, 142.33],
  ["M9", 93.6, 130.33], ["M9", 93.6, 134.33], ["M9", 93.6, 138.33], ["M9", 93.6, 142.33],
  ["M9", 126.0, 130.33], ["M9", 126.0, 134.33], ["M9", 126.0, 138.33], ["M9", 126.0, 142.33],
  ["M9", 136.8, 130.33], ["M9", 136.8, 134.33], ["M9", 136.8, 138.33], ["M9", 136.8, 142.33],
  ["M9", 169.2, 130.33], ["M9", 169.2, 134.33], ["M9", 169.2, 138.33], ["M9", 169.2, 142.33],
  ["M9", 212.4, 130.33], ["M9", 212.4, 134.33], ["M9", 212.4, 138.33], ["M9", 212.4, 142.33],
  ["M9", 244.8, 130.33], ["M9", 244.8, 134.33], ["M9", 244.8, 138.33], ["M9", 244.8, 142.33],
  ["M9", 255.6, 130.33], ["M9", 255.6, 134.33], ["M9", 255.6, 138.33], ["M9", 255.6, 142.33],
  ["M9", 288.0, 130.33], ["M9", 288.0, 134.33], ["M9", 288.0, 138.33], ["M9", 288.0, 142.33],
  ["M9", 331.2, 130.33], ["M9", 331.2, 134.33], ["M9", 331.2, 138.33], ["M9", 331.2, 142.33],
  ["M9", 363.6, 130.33], ["M9", 363.6, 134.33], ["M9", 363.6, 138.33], ["M9", 363.6, 142.33],
  ["M9", 374.4, 130.33], ["M9", 374.4, 134.33], ["M9", 374.4, 138.33], ["M9", 374.4, 142.33],
  ["M9", 406.8, 130.33], ["M9", 406.8, 134.33], ["M9", 406.8, 138.33], ["M9", 406.8, 142.33],
  ["M9", 417.6, 130.33], ["M9", 417.6, 134.33], ["M9", 417.6, 138.33], ["M9", 417.6, 142.33],
  ["M9", 450.0, 130.33], ["M9", 450.0, 134.33], ["M9", 450.0, 138.33], ["M9", 450.0, 142.33],
  ["M9", 482.4, 130.33], ["M9", 482.4, 134.33], ["M9", 482.4, 138.33], ["M9", 482.4, 142.33],
  ["M9", 493.2, 130.33], ["M9", 493.2, 134.33], ["M9", 493.2, 138.33], ["M9", 493.2, 142.33],
  ["M9", 525.6, 130.33], ["M9", 525.6, 134.33], ["M9", 525.6, 138.33], ["M9", 525.6, 142.33],
  ["M9", 536.4, 130.33], ["M9", 536.4, 134.33], ["M9", 536.4, 138.33], ["M9", 536.4, 142.33],
  ["M9", 568.8, 130.33], ["M9", 568.8, 134.33], ["M9", 568.8, 138.33], ["M9", 568.8, 142.33],
  ["M9", 612.0, 130.33], ["M9", 612.0, 134.33], ["M9", 612.0, 138.33], ["M9", 612.0, 142.33],
  ["M9", 644.4, 130.33], ["M9", 644.4, 134.33], ["M9", 644.4, 138.33], ["M9", 644.4, 142.33],
  ["M9", 655.2, 130.33], ["M9", 655.2, 134.33], ["M9", 655.2, 138.33], ["M9", 655.2, 142.33],
  ["M9", 7.2, 170.33], ["M9", 7.2, 174.33], ["M9", 7.2, 178.33], ["M9", 7.2, 182.33],
  ["M9", 18.0, 170.33], ["M9", 18.0, 174.33], ["M9", 18.0, 178.33], ["M9", 18.0, 182.33],
  ["M9", 50.4, 170.33], ["M9", 50.4, 174.33], ["M9", 50.4, 178.33], ["M9", 50.4, 182.33],
  ["M9", 82.8, 170.33], ["M9", 82.8, 174.33], ["M9", 82.8, 178.33], ["M9", 82.8, 182.33],
  ["M9", 93.6, 170.33], ["M9", 93.6, 174.33], ["M9", 93.6, 178.33], ["M9", 93.6, 182.33],
  ["M9", 126.0, 170.33], ["M9", 126.0, 174.33], ["M9", 126.0, 178.33], ["M9", 126.0, 182.33],
  ["M9", 136.8, 170.33], ["M9", 136.8, 174.33], ["M9", 136.8, 178.33], ["M9", 136.8, 182.33],
  ["M9", 169.2, 170.33], ["M9", 169.2, 174.33], ["M9", 169.2, 178.33], ["M9", 169.2, 182.33],
  ["M9", 212.4, 170.33], ["M9", 212.4, 174.33], ["M9", 212.4, 178.33], ["M9", 212.4, 182.33],
  ["M9", 244.8, 170.33], ["M9", 244.8, 174.33], ["M9", 244.8, 178.33], ["M9", 244.8, 182.33],
  ["M9", 255.6, 170.33], ["M9", 255.6, 174.33], ["M9", 255.6, 178.33], ["M9", 255.6, 182.33],
  ["M9", 288.0, 170.33], ["M9", 288.0, 174.33], ["M9", 288.0, 178.33], ["M9", 288.0, 182.33],
  ["M9", 331.2, 170.33], ["M9", 331.2, 174.33], ["M9", 331.2, 178.33], ["M9", 331.2, 182.33],
  ["M9", 363.6, 170.33], ["M9", 363.6, 174.33], ["M9", 363.6, 178.33], ["M9", 363.6, 182.33],
  ["M9", 374.4, 170.33], ["M9", 374.4, 174.33], ["M9", 374.4, 178.33], ["M9", 374.4, 182.33],
  ["M9", 406.8, 170.33], ["M9", 406.8, 174.33], ["M9", 406.8, 178.33], ["M9", 406.8, 182.33],
  ["M9", 417.6, 170.33], ["M9", 417.6, 174.33], ["M9", 417.6, 178.33], ["M9", 417.6, 182.33],
  ["M9", 450.0, 170.33], ["M9", 450.0, 174.33], ["M9", 450.0, 178.33], ["M9", 450.0, 182.33],
  ["M9", 482.4, 170.33], ["M9", 482.4, 174.33], ["M9", 482.4, 178.33], ["M9", 482.4, 182.33],
  ["M9", 493.2, 170.33], ["M9", 493.2, 174.33], ["M9", 493.2, 178.33], ["M9", 493.2, 182.33],
  ["M9", 525.6, 170.33], ["M9", 525.6, 174.33], ["M9", 525.6, 178.33], ["M9", 525.6, 182.33],
  ["M9", 536.4, 170.33], ["M9", 536.4, 174.33], ["M9", 536.4, 178.33], ["M9", 536.4, 182.33],
  ["M9", 568.8, 170.33], ["M9", 568.8, 174.33], ["M9", 568.8, 178.33], ["M9", 568.8, 182.33],
  ["M9", 612.0, 170.33], ["M9", 612.0, 174.33], ["M9", 612.0, 178.33], ["M9", 612.0, 182.33],
  ["M9", 644.4, 170.33], ["M9", 644.4, 174.33], ["M9", 644.4, 178.33], ["M9", 644.4, 182.33],
  ["M9", 655.2, 170.33], ["M9", 655.2, 174.33], ["M9", 655.2, 178.33], ["M9", 655.2, 182.33],
  ["M9", 7.2, 210.33], ["M9", 7.2, 214.33], ["M9", 7.2, 218.33], ["M9", 7.2, 222.33],
  ["M9", 18.0, 210.33], ["M9", 18.0, 214.33], ["M9", 18.0, 218.33], ["M9", 18.0, 222.33],
  ["M9", 50.4, 210.33], ["M9", 50.4, 214.33], ["M9", 50.4, 218.33], ["M9", 50.4, 222.33],
  ["M9", 82.8, 210.33], ["M9", 82.8, 214.33], ["M9", 82.8, 218.33], ["M9", 82.8, 222.33],
  ["M9", 93.6, 210.33], ["M9", 93.6, 214.33], ["M9", 93.6, 218.33], ["M9", 93.6, 222.33],
  ["M9", 126.0, 210.33], ["M9", 126.0, 214.33], ["M9", 126.0, 218.33], ["M9", 126.0, 222.33],
  ["M9", 136.8, 210.33], ["M9", 136.8, 214.33], ["M9", 136.8, 218.33], ["M9", 136.8, 222.33],
  ["M9", 169.2, 210.33], ["M9", 169.2, 214.33], ["M9", 169.2, 218.33], ["M9", 169.2, 222.33],
  ["M9", 212.4, 210.33], ["M9", 212.4, 214.33], ["M9", 212.4, 218.33], ["M9", 212.4, 222.33],
  ["M9", 244.8, 210.33], ["M9", 244.8, 214.33], ["M9", 244.8, 218.33], ["M9", 244.8, 222.33],
  ["M9", 255.6, 210.33], ["M9", 255.6, 214.33], ["M9", 255.6, 218.33], ["M9", 255.6, 222.33],
  ["M9", 288.0, 210.33], ["M9", 288.0, 214.33], ["M9", 288.0, 218.33], ["M9", 288.0, 222.33],
  ["M9", 331.2, 210.33], ["M9", 331.2, 214.33], ["M9", 331.2, 218.33], ["M9", 331.2, 222.33],
  ["M9", 363.6, 210.33], ["M9", 363.6, 214.33], ["M9", 363.6, 218.33], ["M9", 363.6, 222.33],
  ["M9", 374.4, 210.33], ["M9", 374.4, 214.33], ["M9", 374.4, 218.33], ["M9", 374.4, 222.33],
  ["M9", 406.8, 210.33], ["M9", 406.8, 214.33], ["M9", 406.8, 218.33], ["M9", 406.8, 222.33],
  ["M9", 417.6, 210.33], ["M9", 417.6, 214.33], ["M9", 417.6, 218.33], ["M9", 417.6, 222.33],
  ["M9", 450.0, 210.33], ["M9", 450.0, 214.33], ["M9", 450.0, 218.33], ["M9", 450.0, 222.33],
  ["M9", 482.4, 210.33], ["M9", 482.4, 214.33], ["M9", 482.4, 218.33], ["M9", 482.4, 222.33],
  ["M9", 493.2, 210.33], ["M9", 493.2, 214.33], ["M9", 493.2, 218.33], ["M9", 493.2, 222.33],
  ["M9", 525.6, 210.33], ["M9", 525.6, 214.33], ["M9", 525.6, 218.33], ["M9", 525.6, 222.33],
  ["M9", 536.4, 210.33], ["M9", 536.4, 214.33], ["M9", 536.4, 218.33], ["M9", 536.4, 222.33],
  ["M9", 568.8, 210.33], ["M9", 568.8, 214.33], ["M9", 568.8, 218.33], ["M9", 568.8, 222.33],
  ["M9", 612.0, 210.33], ["M9", 612.0, 214.33], ["M9", 612.0, 218.33], ["M9", 612.0, 222.33],
  ["M9", 644.4, 210.33], ["M9", 644.4, 214.33], ["M9", 644.4, 218.33], ["M9", 644.4, 222.33],
  ["M9", 655.2, 210.33], ["M9", 655.2, 214.33], ["M9", 655.2, 218.33], ["M9", 655.2, 222.33],
  ["M9", 7.2, 250.33], ["M9", 7.2, 254.33], ["M9", 7.2, 258.33], ["M9", 7.2, 262.33],
  ["M9", 18.0, 250.33], ["M9", 18.0, 254.33], ["M9", 18.0, 258.33], ["M9", 18.0, 262.33],
  ["M9", 50.4, 250.33], ["M9", 50.4, 254.33], ["M9", 50.4, 258.33], ["M9", 50.4, 262.33],
  ["M9", 82.8, 250.33], ["M9", 82.8, 254.33], ["M9", 82.8, 258.33], ["M9", 82.8, 262.33],
  ["M9", 93.6, 250.33], ["M9", 93.6, 254.33], ["M9", 93.6, 258.33], ["M9", 93.6, 262.33],
  ["M9", 126.0, 250.33], ["M9", 126.0, 254.33], ["M9", 126.0, 258.33], ["M9", 126.0, 262.33],
  ["M9", 136.8, 250.33], ["M9", 136.8, 254.33], ["M9", 136.8, 258.33], ["M9", 136.8, 262.33],
  ["M9", 169.2, 250.33], ["M9", 169.2, 254.33], ["M9", 169.2, 258.33], ["M9", 169.2, 262.33],
  ["M9", 212.4, 250.33], ["M9", 212.4, 254.33], ["M9", 212.4, 258.33], ["M9", 212.4, 262.33],
  ["M9", 244.8, 250.33], ["M9", 244.8, 254.33], ["M9", 244.8, 258.33], ["M9", 244.8, 262.33],
  ["M9", 255.6, 250.33], ["M9", 255.6, 254.33], ["M9", 255.6, 258.33], ["M9", 255.6, 262.33],
  ["M9", 288.0, 250.33], ["M9", 288.0, 254.33], ["M9", 288.0, 258.33], ["M9", 288.0, 262.33],
  ["M9", 331.2, 250.33], ["M9", 331.2, 254.33], ["M9", 331.2, 258.33], ["M9", 331.2, 262.33],
  ["M9", 363.6, 250.33], ["M9", 363.6, 254.33], ["M9", 363.6, 258.33], ["M9", 363.6, 262.33],
  ["M9", 374.4, 250.33], ["M9", 374.4, 254.33], ["M9", 374.4, 258.33], ["M9", 374.4, 262.33],
  ["M9", 406.8, 250.33], ["M9", 406.8, 254.33], ["M9", 406.8, 258.33], ["M9", 406.8, 262.33],
  ["M9", 417.6, 250.33], ["M9", 417.6, 254.33], ["M9", 417.6, 258.33], ["M9", 417.6, 262.33],
  ["M9", 450.0, 250.33], ["M9", 450.0, 254.33], ["M9", 450.0, 258.33], ["M9", 450.0, 262.33],
  ["M9", 482.4, 250.33], ["M9", 482.4, 254.33], ["M9", 482.4, 258.33], ["M9", 482.4, 262.33],
  ["M9", 493.2, 250.33], ["M9", 493.2, 254.33], ["M9", 493.2, 258.33], ["M9", 493.2, 262.33],
  ["M9", 525.6, 250.33], ["M9", 525.6, 254.33], ["M9", 525.6, 258.33], ["M9", 525.6, 262.33],
  ["M9", 536.4, 250.33], ["M9", 536.4, 254.33], ["M9", 536.4, 258.33], ["M9", 536.4, 262.33],
  ["M9", 568.8, 250.33], ["M9", 568.8, 254.33], ["M9", 568.8, 258.33], ["M9", 568.8, 262.33],
  ["M9", 612.0, 250.33], ["M9", 612.0, 254.33], ["M9", 612.0, 258.33], ["M9", 612.0, 262.33],
  ["M9", 644.4, 250.33], ["M9", 644.4, 254.33], ["M9", 644.4, 258.33], ["M9", 644.4, 262.33],
  ["M9", 655.2, 250.33], ["M9", 655.2, 254.33], ["M9", 655.2, 258.33], ["M9", 655.2, 262.33],
  ["M9", 7.2, 290.33], ["M9", 7.2, 294.33], ["M9", 7.2, 298.33], ["M9", 7.2, 302.33],
  ["M9", 18.0, 290.33], ["M9", 18.0, 294.33], ["M9", 18.0, 298.33], ["M9", 18.0, 302.33],
  ["M9", 50.4, 290.33], ["M9", 50.4, 294.33], ["M9", 50.4, 298.33], ["M9", 50.4, 302.33],
  ["M9", 82.8, 290.33], ["M9", 82.8, 294.33], ["M9", 82.8, 298.33], ["M9", 82.8, 302.33],
  ["M9", 93.6, 290.33], ["M9", 93.6, 294.33], ["M9", 93.6, 298.33], ["M9", 93.6, 302.33],
  ["M9", 126.0, 290.33], ["M9", 126.0, 294.33], ["M9", 126.0, 298.33], ["M9", 126.0, 302.33],
  ["M9", 136.8, 290.33], ["M9", 136.8, 294.33], ["M9", 136.8, 298.33], ["M9", 136.8, 302.33],
  ["M9", 169.2, 290.33], ["M9", 169.2, 294.33], ["M9", 169.2, 298.33], ["M9", 169.2, 302.33],
  ["M9", 212.4, 290.33], ["M9", 212.4, 294.33], ["M9", 212.4, 298.33], ["M9", 212.4, 302.33],
  ["M9", 244.8, 290.33], ["M9", 244.8, 294.33], ["M9", 244.8, 298.33], ["M9", 244.8, 302.33],
  ["M9", 255.6, 290.33], ["M9", 255.6, 294.33], ["M9", 255.6, 298.33], ["M9", 255.6, 302.33],
  ["M9", 288.0, 290.33], ["M9", 288.0, 294.33], ["M9", 288.0, 298.33], ["M9", 288.0, 302.33],
  ["M9", 331.2, 290.33], ["M9", 331.2, 294.33], ["M9", 331.2, 298.33], ["M9", 331.2, 302.33],
  ["M9", 363.6, 290.33], ["M9", 363.6, 294.33], ["M9", 363.6, 298.33], ["M9", 363.6, 302.33],
  ["M9", 374.4, 290.33], ["M9", 374.4, 294.33], ["M9", 374.4, 298.33], ["M9", 374.4, 302.33],
  ["M9", 406.8, 290.33], ["M9", 406.8, 294.33], ["M9", 406.8, 298.33], ["M9", 406.8, 302.33],
  ["M9", 417.6, 290.33], ["M9", 417.6, 294.33], ["M9", 417.6, 298.33], ["M9", 417.6, 302.33],
  ["M9", 450.0, 290.33], ["M9", 450.0, 294.33], ["M9", 450.0, 298.33], ["M9", 450.0, 302.33],
  ["M9", 482.4, 290.33], ["M9", 482.4, 294.33], ["M9", 482.4, 298.33], ["M9", 482.4, 302.33],
  ["M9", 493.2, 290.33], ["M9", 493.2, 294.33], ["M9", 493.2, 298.33], ["M9", 493.2, 302.33],
  ["M9", 525.6, 290.33], ["M9", 525.6, 294.33], ["M9", 525.6, 298.33], ["M9", 525.6, 302.33],
  ["M9", 536.4, 290.33], ["M9", 536.4, 294.33], ["M9", 536.4, 298.33], ["M9", 536.4, 302.33],
  ["M9", 568.8, 290.33], ["M9", 568.8, 294.33], ["M9", 568.8, 298.33], ["M9", 568.8, 302.33],
  ["M9", 612.0, 290.33], ["M9", 612.0, 294.33], ["M9", 612.0, 298.33], ["M9", 612.0, 302.33],
  ["M9", 644.4, 290.33], ["M9", 644.4, 294.33], ["M9", 644.4, 298.33], ["M9", 644.4, 302.33],
  ["M9", 655.2, 290.33], ["M9", 655.2, 294.33], ["M9", 655.2, 298.33], ["M9", 655.2, 302.33],
]
sources.VSS = [
  ["M9", 25.6, 30.33], ["M9", 25.6, 34.33], ["M9", 25.6, 38.33], ["M9", 25.6, 42.33],
  ["M9", 36.4, 30.33], ["M9", 36.4, 34.33], ["M9", 36.4, 38.33], ["M9", 36.4, 42.33],
  ["M9", 68.8, 30.33], ["M9", 68.8, 34.33], ["M9", 68.8, 38.33], ["M9", 68.8, 42.33],
  ["M9", 112.0, 30.33], ["M9", 112.0, 34.33], ["M9", 112.0, 38.33], ["M9", 112.0, 42.33],
  ["M9", 144.4, 30.33], ["M9", 144.4, 34.33], ["M9", 144.4, 38.33], ["M9", 144.4, 42.33],
  ["M9", 155.2, 30.33], ["M9", 155.2, 34.33], ["M9", 155.2, 38.33], ["M9", 155.2, 42.33],
  ["M9", 187.6, 30.33], ["M9", 187.6, 34.33], ["M9", 187.6, 38.33], ["M9", 187.6, 42.33],
  ["M9", 230.8, 30.33], ["M9", 230.8, 34.33], ["M9", 230.8, 38.33], ["M9", 230.8, 42.33],
  ["M9", 263.2, 30.33], ["M9", 263.2, 34.33], ["M9", 263.2, 38.33], ["M9", 263.2, 42.33],
  ["M9", 274.0, 30.33], ["M9", 274.0, 34.33], ["M9", 274.0, 38.33], ["M9", 274.0, 42.33],
  ["M9", 306.4, 30.33], ["M9", 306.4, 34.33], ["M9", 306.4, 38.33], ["M9", 306.4, 42.33],
  ["M9", 317.2, 30.33], ["M9", 317.2, 34.33], ["M9", 317.2, 38.33], ["M9", 317.2, 42.33],
  ["M9", 349.6, 30.33], ["M9", 349.6, 34.33], ["M9", 349.6, 38.33], ["M9", 349.6, 42.33],
  ["M9", 382.0, 30.33], ["M9", 382.0, 34.33], ["M9", 382.0, 38.33], ["M9", 382.0, 42.33],
  ["M9", 392.8, 30.33], ["M9", 392.8, 34.33], ["M9", 392.8, 38.33], ["M9", 392.8, 42.33],
  ["M9", 425.2, 30.33], ["M9", 425.2, 34.33], ["M9", 425.2, 38.33], ["M9", 425.2, 42.33],
  ["M9", 436.0, 30.33], ["M9", 436.0, 34.33], ["M9", 436.0, 38.33], ["M9", 436.0, 42.33],
  ["M9", 468.4, 30.33], ["M9", 468.4, 34.33], ["M9", 468.4, 38.33], ["M9", 468.4, 42.33],
  ["M9", 511.6, 30.33], ["M9", 511.6, 34.33], ["M9", 511.6, 38.33], ["M9", 511.6, 42.33],
  ["M9", 544.0, 30.33], ["M9", 544.0, 34.33], ["M9", 544.0, 38.33], ["M9", 544.0, 42.33],
  ["M9", 554.8, 30.33], ["M9", 554.8, 34.33], ["M9", 554.8, 38.33], ["M9", 554.8, 42.33],
  ["M9", 587.2, 30.33], ["M9", 587.2, 34.33], ["M9", 587.2, 38.33], ["M9", 587.2, 42.33],
  ["M9", 598.0, 30.33], ["M9", 598.0, 34.33], ["M9", 598.0, 38.33], ["M9", 598.0, 42.33],
  ["M9", 630.4, 30.33], ["M9", 630.4, 34.33], ["M9", 630.4, 38.33], ["M9", 630.4, 42.33],
  ["M9", 25.6, 70.33], ["M9", 25.6, 74.33], ["M9", 25.6, 78.33], ["M9", 25.6, 82.33],
  ["M9", 36.4, 70.33], ["M9", 36.4, 74.33], ["M9", 36.4, 78.33], ["M9", 36.4, 82.33],
  ["M9", 68.8, 70.33], ["M9", 68.8, 74.33], ["M9", 68.8, 78.33], ["M9", 68.8, 82.33],
  ["M9", 112.0, 70.33], ["M9", 112.0, 74.33], ["M9", 112.0, 78.33], ["M9", 112.0, 82.33],
  ["M9", 144.4, 70.33], ["M9", 144.4, 74.33], ["M9", 144.4, 78.33], ["M9", 144.4, 82.33],
  ["M9", 155.2, 70.33], ["M9", 155.2, 74.33], ["M9", 155.2, 78.33], ["M9", 155.2, 82.33],
  ["M9", 187.6, 70.33], ["M9", 187.6, 74.33], ["M9", 187.6, 78.33], ["M9", 187.6, 82.33],
  ["M9", 230.8, 70.33], ["M9", 230.8, 74.33], ["M9", 230.8, 78.33], ["M9", 230.8, 82.33],
  ["M9", 263.2, 70.33], ["M9", 263.2, 74.33], ["M9", 263.2, 78.33], ["M9", 263.2, 82.33],
  ["M9", 274.0, 70.33], ["M9", 274.0, 74.33], ["M9", 274.0, 78.33], ["M9", 274.0, 82.33],
  ["M9", 306.4, 70.33], ["M9", 306.4, 74.33], ["M9", 306.4, 78.33], ["M9", 306.4, 82.33],
  ["M9", 317.2, 70.33], ["M9", 317.2, 74.33], ["M9", 317.2, 78.33], ["M9", 317.2, 82.33],
  ["M9", 349.6, 70.33], ["M9", 349.6, 74.33], ["M9", 349.6, 78.33], ["M9", 349.6, 82.33],
  ["M9", 382.0, 70.33], ["M9", 382.0, 74.33], ["M9", 382.0, 78.33], ["M9", 382.0, 82.33],
  ["M9", 392.8, 70.33], ["M9", 392.8, 74.33], ["M9", 392.8, 78.33], ["M9", 392.8, 82.33],
  ["M9", 425.2, 70.33], ["M9", 425.2, 74.33], ["M9", 425.2, 78.33], ["M9", 425.2, 82.33],
  ["M9", 436.0, 70.33], ["M9", 436.0, 74.33], ["M9", 436.0, 78.33], ["M9", 436.0, 82.33],
  ["M9", 468.4, 70.33], ["M9", 468.4, 74.33], ["M9", 468.4, 78.33], ["M9", 468.4, 82.33],
  ["M9", 511.6, 70.33], ["M9", 511.6, 74.33], ["M9", 511.6, 78.33], ["M9", 511.6, 82.33],
  ["M9", 544.0, 70.33], ["M9", 544.0, 74.33], ["M9", 544.0, 78.33], ["M9", 544.0, 82.33],
  ["M9", 554.8, 70.33], ["M9", 554.8, 74.33], ["M9", 554.8, 78.33], ["M9", 554.8, 82.33],
  ["M9", 587.2, 70.33], ["M9", 587.2, 74.33], ["M9", 587.2, 78.33], ["M9", 587.2, 82.33],
  ["M9", 598.0, 70.33], ["M9", 598.0, 74.33], ["M9", 598.0, 78.33], ["M9", 598.0, 82.33],
  ["M9", 630.4, 70.33], ["M9", 630.4, 74.33], ["M9", 630.4, 78.33], ["M9", 630.4, 82.33],
  ["M9", 25.6, 110.33], ["M9", 25.6, 114.33], ["M9", 25.6, 118.33], ["M9", 25.6, 122.33],
  ["M9", 36.4, 110.33], ["M9", 36.4, 114.33], ["M9", 36.4, 118.33], ["M9", 36.4, 122.33],
  ["M9", 68.8, 110.33], ["M9", 68.8, 114.33], ["M9", 68.8, 118.33], ["M9", 68.8, 122.33],
  ["M9", 112.0, 110.33], ["M9", 112.0, 114.33], ["M9", 112.0, 118.33], ["M9", 112.0, 122.33],
  ["M9", 144.4, 110.33], ["M9", 144.4, 114.33], ["M9", 144.4, 118.33], ["M9", 144.4, 122.33],
  ["M9", 155.2, 110.33], ["M9", 155.2, 114.33], ["M9", 155.2, 118.33], ["M9", 155.2, 122.33],
  ["M9", 187.6, 110.33], ["M9", 187.6, 114.33], ["M9", 187.6, 118.33], ["M9", 187.6, 122.33],
  ["M9", 230.8, 110.33], ["M9", 230.8, 114.33], ["M9", 230.8, 118.33], ["M9", 230.8, 122.33],
  ["M9", 263.2, 110.33], ["M9", 263.2, 114.33], ["M9", 263.2, 118.33], ["M9", 263.2, 122.33],
  ["M9", 274.0, 110.33], ["M9", 274.0, 114.33], ["M9", 274.0, 118.33], ["M9", 274.0, 122.33],
  ["M9", 306.4, 110.33], ["M9", 306.4, 114.33], ["M9", 306.4, 118.33], ["M9", 306.4, 122.33],
  ["M9", 317.2, 110.33], ["M9", 317.2, 114.33], ["M9", 317.2, 118.33], ["M9", 317.2, 122.33],
  ["M9", 349.6, 110.33], ["M9", 349.6, 114.33], ["M9", 349.6, 118.33], ["M9", 349.6, 122.33],
  ["M9", 382.0, 110.33], ["M9", 382.0, 114.33], ["M9", 382.0, 118.33], ["M9", 382.0, 122.33],
  ["M9", 392.8, 110.33], ["M9", 392.8, 114.33], ["M9", 392.8, 118.33], ["M9", 392.8, 122.33],
  ["M9", 425.2, 110.33], ["M9", 425.2, 114.33], ["M9", 425.2, 118.33], ["M9", 425.2, 122.33],
  ["M9", 436.0, 110.33], ["M9", 436.0, 114.33], ["M9", 436.0, 118.33], ["M9", 436.0, 122.33],
  ["M9", 468.4, 110.33], ["M9", 468.4, 114.33], ["M9", 468.4, 118.33], ["M9", 468.4, 122.33],
  ["M9", 511.6, 110.33], ["M9", 511.6, 114.33], ["M9", 511.6, 118.33], ["M9", 511.6, 122.33],
  ["M9", 544.0, 110.33], ["M9", 544.0, 114.33], ["M9", 544.0, 118.33], ["M9", 544.0, 122.33],
  ["M9", 554.8, 110.33], ["M9", 554.8, 114.33], ["M9", 554.8, 118.33], ["M9", 554.8, 122.33],
  ["M9", 587.2, 110.33], ["M9", 587.2, 114.33], ["M9", 587.2, 118.33], ["M9", 587.2, 122.33],
  ["M9", 598.0, 110.33], ["M9", 598.0, 114.33], ["M9", 598.0, 118.33], ["M9", 598.0, 122.33],
  ["M9", 630.4, 110.33], ["M9", 630.4, 114.33], ["M9", 630.4, 118.33], ["M9", 630.4, 122.33],
  ["M9", 25.6, 150.33], ["M9", 25.6, 154.33], ["M9", 25.6, 158.33], ["M9", 25.6, 162.33],
  ["M9", 36.4, 150.33], ["M9", 36.4, 154.33], ["M9", 36.4, 158.33], ["M9", 36.4, 162.33],
  ["M9", 68.8, 150.33], ["M9", 68.8, 154.33], ["M9", 68.8, 158.33], ["M9", 68.8, 162.33],
  ["M9", 112.0, 150.33], ["M9", 112.0, 154.33], ["M9", 112.0, 158.33], ["M9", 112.0, 162.33],
  ["M9", 144.4, 150.33], ["M9", 144.4, 154.33], ["M9", 144.4, 158.33], ["M9", 144.4, 162.33],
  ["M9", 155.2, 150.33], ["M9", 155.2, 154.33], ["M9", 155.2, 158.33], ["M9", 155.2, 162.33],
  ["M9", 187.6, 150.33], ["M9", 187.6, 154.33], ["M9", 187.6, 158.33], ["M9", 187.6, 162.33],
  ["M9", 230.8, 150.33], ["M9", 230.8, 154.33], ["M9", 230.8, 158.33], ["M9", 230.8, 162.33],
  ["M9", 263.2, 150.33], ["M9", 263.2, 154.33], ["M9", 263.2, 158.33], ["M9", 263.2, 162.33],
  ["M9", 274.0, 150.33], ["M9", 274.0, 154.33], ["M9", 274.0, 158.33], ["M9", 274.0, 162.33],
  ["M9", 306.4, 150.33], ["M9", 306.4, 154.33], ["M9", 306.4, 158.33], ["M9", 306.4, 162.33],
  ["M9", 317.2, 150.33], ["M9", 317.2, 154.33], ["M9", 317.2, 158.33], ["M9", 317.2, 162.33],
  ["M9", 349.6, 150.33], ["M9", 349.6, 154.33], ["M9", 349.6, 158.33], ["M9", 349.6, 162.33],
  ["M9", 382.0, 150.33], ["M9", 382.0, 154.33], ["M9", 382.0, 158.33], ["M9", 382.0, 162.33],
  ["M9", 392.8, 150.33], ["M9", 392.8, 154.33], ["M9", 392.8, 158.33], ["M9", 392.8, 162.33],
  ["M9", 425.2, 150.33], ["M9", 425.2, 154.33], ["M9", 425.2, 158.33], ["M9", 425.2, 162.33],
  ["M9", 436.0, 150.33], ["M9", 436.0, 154.33], ["M9", 436.0, 158.33], ["M9", 436.0, 162.33],
  ["M9", 468.4, 150.33], ["M9", 468.4, 154.33], ["M9", 468.4, 158.33], ["M9", 468.4, 162.33],
  ["M9", 511.6, 150.33], ["M9", 511.6, 154.33], ["M9", 511.6, 158.33], ["M9", 511.6, 162.33],
  ["M9", 544.0, 150.33], ["M9", 544.0, 154.33], ["M9", 544.0, 158.33], ["M9", 544.0, 162.33],
  ["M9", 554.8, 150.33], ["M9", 554.8, 154.33], ["M9", 554.8, 158.33], ["M9", 554.8, 162.33],
  ["M9", 587.2, 150.33], ["M9", 587.2, 154.33], ["M9", 587.2, 158.33], ["M9", 587.2, 162.33],
  ["M9", 598.0, 150.33], ["M9", 598.0, 154.33], ["M9", 598.0, 158.33], ["M9", 598.0, 162.33],
  ["M9", 630.4, 150.33], ["M9", 630.4, 154.33], ["M9", 630.4, 158.33], ["M9", 630.4, 162.33],
  ["M9", 25.6, 190.33], ["M9", 25.6, 194.33], ["M9", 25.6, 198.33], ["M9", 25.6, 202.33],
  ["M9", 36.4, 190.33], ["M9", 36.4, 194.33], ["M9", 36.4, 198.33], ["M9", 36.4, 202.33],
  ["M9", 68.8, 190.33], ["M9", 68.8, 194.33], ["M9", 68.8, 198.33], ["M9", 68.8, 202.33],
  ["M9", 112.0, 190.33], ["M9", 112.0, 194.33], ["M9", 112.0, 198.33], ["M9", 112.0, 202.33],
  ["M9", 144.4, 190.33], ["M9", 144.4, 194.33], ["M9", 144.4, 198.33], ["M9", 144.4, 202.33],
  ["M9", 155.2, 190.33], ["M9", 155.2, 194.33], ["M9", 155.2, 198.33], ["M9", 155.2, 202.33],
  ["M9", 187.6, 190.33], ["M9", 187.6, 194.33], ["M9", 187.6, 198.33], ["M9", 187.6, 202.33],
  ["M9", 230.8, 190.33], ["M9", 230.8, 194.33], ["M9", 230.8, 198.33], ["M9", 230.8, 202.33],
  ["M9", 263.2, 190.33], ["M9", 263.2, 194.33], ["M9", 263.2, 198.33], ["M9", 263.2, 202.33],
  ["M9", 274.0, 190.33], ["M9", 274.0, 194.33], ["M9", 274.0, 198.33], ["M9", 274.0, 202.33],
  ["M9", 306.4, 190.33], ["M9", 306.4, 194.33], ["M9", 306.4, 198.33], ["M9", 306.4, 202.33],
  ["M9", 317.2, 190.33], ["M9", 317.2, 194.33], ["M9", 317.2, 198.33], ["M9", 317.2, 202.33],
  ["M9", 349.6, 190.33], ["M9", 349.6, 194.33], ["M9", 349.6, 198.33], ["M9", 349.6, 202.33],
  ["M9", 382.0, 190.33], ["M9", 382.0, 194.33], ["M9", 382.0, 198.33], ["M9", 382.0, 202.33],
  ["M9", 392.8, 190.33], ["M9", 392.8, 194.33], ["M9", 392.8, 198.33], ["M9", 392.8, 202.33],
  ["M9", 425.2, 190.33], ["M9", 425.2, 194.33], ["M9", 425.2, 198.33], ["M9", 425.2, 202.33],
  ["M9", 436.0, 190.33], ["M9", 436.0, 194.33], ["M9", 436.0, 198.33], ["M9", 436.0, 202.33],
  ["M9", 468.4, 190.33], ["M9", 468.4, 194.33], ["M9", 468.4, 198.33], ["M9", 468.4, 202.33],
  ["M9", 511.6, 190.33], ["M9", 511.6, 194.33], ["M9", 511.6, 198.33], ["M9", 511.6, 202.33],
  ["M9", 544.0, 190.33], ["M9", 544.0, 194.33], ["M9", 544.0, 198.33], ["M9", 544.0, 202.33],
  ["M9", 554.8, 190.33], ["M9", 554.8, 194.33], ["M9", 554.8, 198.33], ["M9", 554.8, 202.33],
  ["M9", 587.2, 190.33], ["M9", 587.2, 194.33], ["M9", 587.2, 198.33], ["M9", 587.2, 202.33],
  ["M9", 598.0, 190.33], ["M9", 598.0, 194.33], ["M9", 598.0, 198.33], ["M9", 598.0, 202.33],
  ["M9", 630.4, 190.33], ["M9", 630.4, 194.33], ["M9", 630.4, 198.33], ["M9", 630.4, 202.33],
  ["M9", 25.6, 230.33], ["M9", 25.6, 234.33], ["M9", 25.6, 238.33], ["M9", 25.6, 242.33],
  ["M9", 36.4, 230.33], ["M9", 36.4, 234.33], ["M9", 36.4, 238.33], ["M9", 36.4, 242.33],
  ["M9", 68.8, 230.33], ["M9", 68.8, 234.33], ["M9", 68.8, 238.33], ["M9", 68.8, 242.33],
  ["M9", 112.0, 230.33], ["M9", 112.0, 234.33], ["M9", 112.0, 238.33], ["M9", 112.0, 242.33],
  ["M9", 144.4, 230.33], ["M9", 144.4, 234.33], ["M9", 144.4, 238.33], ["M9", 144.4, 242.33],
  ["M9", 155.2, 230.33], ["M9", 155.2, 234.33], ["M9", 155.2, 238.33], ["M9", 155.2, 242.33],
  ["M9", 187.6, 230.33], ["M9", 187.6, 234.33], ["M9", 187.6, 238.33], ["M9", 187.6, 242.33],
  ["M9", 230.8, 230.33], ["M9", 230.8, 234.33], ["M9", 230.8, 238.33], ["M9", 230.8, 242.33],
  ["M9", 263.2, 230.33], ["M9", 263.2, 234.33], ["M9", 263.2, 238.33], ["M9", 263.2, 242.33],
  ["M9", 274.0, 230.33], ["M9", 274.0, 234.33], ["M9", 274.0, 238.33], ["M9", 274.0, 242.33],
  ["M9", 306.4, 230.33], ["M9", 306.4, 234.33], ["M9", 306.4, 238.33], ["M9", 306.4, 242.33],
  ["M9", 317.2, 230.33], ["M9", 317.2, 234.33], ["M9", 317.2, 238.33], ["M9", 317.2, 242.33],
  ["M9", 349.6, 230.33], ["M9", 349.6, 234.33], ["M9", 349.6, 238.33], ["M9", 349.6, 242.33],
  ["M9", 382.0, 230.33], ["M9", 382.0, 234.33], ["M9", 382.0, 238.33], ["M9", 382.0, 242.33],
  ["M9", 392.8, 230.33], ["M9", 392.8, 234.33], ["M9", 392.8, 238.33], ["M9", 392.8, 242.33],
  ["M9", 425.2, 230.33], ["M9", 425.2, 234.33], ["M9", 425.2, 238.33], ["M9", 425.2, 242.33],
  ["M9", 436.0, 230.33], ["M9", 436.0, 234.33], ["M9", 436.0, 238.33], ["M9", 436.0, 242.33],
  ["M9", 468.4, 230.33], ["M9", 468.4, 234.33], ["M9", 468.4, 238.33], ["M9", 468.4, 242.33],
  ["M9", 511.6, 230.33], ["M9", 511.6, 234.33], ["M9", 511.6, 238.33], ["M9", 511.6, 242.33],
  ["M9", 544.0, 230.33], ["M9", 544.0, 234.33], ["M9", 544.0, 238.33], ["M9", 544.0, 242.33],
  ["M9", 554.8, 230.33], ["M9", 554.8, 234.33], ["M9", 554.8, 238.33], ["M9", 554.8, 242.33],
  ["M9", 587.2, 230.33], ["M9", 587.2, 234.33], ["M9", 587.2, 238.33], ["M9", 587.2, 242.33],
  ["M9", 598.0, 230.33], ["M9", 598.0, 234.33], ["M9", 598.0, 238.33], ["M9", 598.0, 242.33],
  ["M9", 630.4, 230.33], ["M9", 630.4, 234.33], ["M9", 630.4, 238.33], ["M9", 630.4, 242.33],
  ["M9", 25.6, 270.33], ["M9", 25.6, 274.33], ["M9", 25.6, 278.33], ["M9", 25.6, 282.33],
  ["M9", 36.4, 270.33], ["M9", 36.4, 274.33], ["M9", 36.4, 278.33], ["M9", 36.4, 282.33],
  ["M9", 68.8, 270.33], ["M9", 68.8, 274.33], ["M9", 68.8, 278.33], ["M9", 68.8, 282.33],
  ["M9", 112.0, 270.33], ["M9", 112.0, 274.33], ["M9", 112.0, 278.33], ["M9", 112.0, 282.33],
  ["M9", 144.4, 270.33], ["M9", 144.4, 274.33], ["M9", 144.4, 278.33], ["M9", 144.4, 282.33],
  ["M9", 155.2, 270.33], ["M9", 155.2, 274.33], ["M9", 155.2, 278.33], ["M9", 155.2, 282.33],
  ["M9", 187.6, 270.33], ["M9", 187.6, 274.33], ["M9", 187.6, 278.33], ["M9", 187.6, 282.33],
  ["M9", 230.8, 270.33], ["M9", 230.8, 274.33], ["M9", 230.8, 278.33], ["M9", 230.8, 282.33],
  ["M9", 263.2, 270.33], ["M9", 263.2, 274.33], ["M9", 263.2, 278.33], ["M9", 263.2, 282.33],
  ["M9", 274.0, 270.33], ["M9", 274.0, 274.33], ["M9", 274.0, 278.33], ["M9", 274.0, 282.33],
  ["M9", 306.4, 270.33], ["M9", 306.4, 274.33], ["M9", 306.4, 278.33], ["M9", 306.4, 282.33],
  ["M9", 317.2, 270.33], ["M9", 317.2, 274.33], ["M9", 317.2, 278.33], ["M9", 317.2, 282.33],
  ["M9", 349.6, 270.33], ["M9", 349.6, 274.33], ["M9", 349.6, 278.33], ["M9", 349.6, 282.33],
  ["M9", 382.0, 270.33], ["M9", 382.0, 274.33], ["M9", 382.0, 278.33], ["M9", 382.0, 282.33],
  ["M9", 392.8, 270.33], ["M9", 392.8, 274.33], ["M9", 392.8, 278.33], ["M9", 392.8, 282.33],
  ["M9", 425.2, 270.33], ["M9", 425.2, 274.33], ["M9", 425.2, 278.33], ["M9", 425.2, 282.33],
  ["M9", 436.0, 270.33], ["M9", 436.0, 274.33], ["M9", 436.0, 278.33], ["M9", 436.0, 282.33],
  ["M9", 468.4, 270.33], ["M9", 468.4, 274.33], ["M9", 468.4, 278.33], ["M9", 468.4, 282.33],
  ["M9", 511.6, 270.33], ["M9", 511.6, 274.33], ["M9", 511.6, 278.33], ["M9", 511.6, 282.33],
  ["M9", 544.0, 270.33], ["M9", 544.0, 274.33], ["M9", 544.0, 278.33], ["M9", 544.0, 282.33],
  ["M9", 554.8, 270.33], ["M9", 554.8, 274.33], ["M9", 554.8, 278.33], ["M9", 554.8, 282.33],
  ["M9", 587.2, 270.33], ["M9", 587.2, 274.33], ["M9", 587.2, 278.33], ["M9", 587.2, 282.33],
  ["M9", 598.0, 270.33], ["M9", 598.0, 274.33], ["M9", 598.0, 278.33], ["M9", 598.0, 282.33],
  ["M9", 630.4, 270.33], ["M9", 630.4, 274.33], ["M9", 630.4, 278.33], ["M9", 630.4, 282.33],
]
# bumps end
