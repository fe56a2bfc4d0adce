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
  ["M9", 7.2, 4.0], ["M9", 7.2, 8.0], ["M9", 7.2, 12.0], ["M9", 7.2, 16.0],
  ["M9", 18.0, 4.0], ["M9", 18.0, 8.0], ["M9", 18.0, 12.0], ["M9", 18.0, 16.0],
  ["M9", 50.4, 4.0], ["M9", 50.4, 8.0], ["M9", 50.4, 12.0], ["M9", 50.4, 16.0],
  ["M9", 82.8, 4.0], ["M9", 82.8, 8.0], ["M9", 82.8, 12.0], ["M9", 82.8, 16.0],
  ["M9", 93.6, 4.0], ["M9", 93.6, 8.0], ["M9", 93.6, 12.0], ["M9", 93.6, 16.0],
  ["M9", 126.0, 4.0], ["M9", 126.0, 8.0], ["M9", 126.0, 12.0], ["M9", 126.0, 16.0],
  ["M9", 136.8, 4.0], ["M9", 136.8, 8.0], ["M9", 136.8, 12.0], ["M9", 136.8, 16.0],
  ["M9", 169.2, 4.0], ["M9", 169.2, 8.0], ["M9", 169.2, 12.0], ["M9", 169.2, 16.0],
  ["M9", 212.4, 4.0], ["M9", 212.4, 8.0], ["M9", 212.4, 12.0], ["M9", 212.4, 16.0],
  ["M9", 244.8, 4.0], ["M9", 244.8, 8.0], ["M9", 244.8, 12.0], ["M9", 244.8, 16.0],
  ["M9", 255.6, 4.0], ["M9", 255.6, 8.0], ["M9", 255.6, 12.0], ["M9", 255.6, 16.0],
  ["M9", 288.0, 4.0], ["M9", 288.0, 8.0], ["M9", 288.0, 12.0], ["M9", 288.0, 16.0],
  ["M9", 331.2, 4.0], ["M9", 331.2, 8.0], ["M9", 331.2, 12.0], ["M9", 331.2, 16.0],
  ["M9", 363.6, 4.0], ["M9", 363.6, 8.0], ["M9", 363.6, 12.0], ["M9", 363.6, 16.0],
  ["M9", 374.4, 4.0], ["M9", 374.4, 8.0], ["M9", 374.4, 12.0], ["M9", 374.4, 16.0],
  ["M9", 406.8, 4.0], ["M9", 406.8, 8.0], ["M9", 406.8, 12.0], ["M9", 406.8, 16.0],
  ["M9", 417.6, 4.0], ["M9", 417.6, 8.0], ["M9", 417.6, 12.0], ["M9", 417.6, 16.0],
  ["M9", 450.0, 4.0], ["M9", 450.0, 8.0], ["M9", 450.0, 12.0], ["M9", 450.0, 16.0],
  ["M9", 482.4, 4.0], ["M9", 482.4, 8.0], ["M9", 482.4, 12.0], ["M9", 482.4, 16.0],
  ["M9", 493.2, 4.0], ["M9", 493.2, 8.0], ["M9", 493.2, 12.0], ["M9", 493.2, 16.0],
  ["M9", 525.6, 4.0], ["M9", 525.6, 8.0], ["M9", 525.6, 12.0], ["M9", 525.6, 16.0],
  ["M9", 536.4, 4.0], ["M9", 536.4, 8.0], ["M9", 536.4, 12.0], ["M9", 536.4, 16.0],
  ["M9", 568.8, 4.0], ["M9", 568.8, 8.0], ["M9", 568.8, 12.0], ["M9", 568.8, 16.0],
  ["M9", 612.0, 4.0], ["M9", 612.0, 8.0], ["M9", 612.0, 12.0], ["M9", 612.0, 16.0],
  ["M9", 644.4, 4.0], ["M9", 644.4, 8.0], ["M9", 644.4, 12.0], ["M9", 644.4, 16.0],
  ["M9", 655.2, 4.0], ["M9", 655.2, 8.0], ["M9", 655.2, 12.0], ["M9", 655.2, 16.0],
  ["M9", 7.2, 44.0], ["M9", 7.2, 48.0], ["M9", 7.2, 52.0], ["M9", 7.2, 56.0],
  ["M9", 18.0, 44.0], ["M9", 18.0, 48.0], ["M9", 18.0, 52.0], ["M9", 18.0, 56.0],
  ["M9", 50.4, 44.0], ["M9", 50.4, 48.0], ["M9", 50.4, 52.0], ["M9", 50.4, 56.0],
  ["M9", 82.8, 44.0], ["M9", 82.8, 48.0], ["M9", 82.8, 52.0], ["M9", 82.8, 56.0],
  ["M9", 93.6, 44.0], ["M9", 93.6, 48.0], ["M9", 93.6, 52.0], ["M9", 93.6, 56.0],
  ["M9", 126.0, 44.0], ["M9", 126.0, 48.0], ["M9", 126.0, 52.0], ["M9", 126.0, 56.0],
  ["M9", 136.8, 44.0], ["M9", 136.8, 48.0], ["M9", 136.8, 52.0], ["M9", 136.8, 56.0],
  ["M9", 169.2, 44.0], ["M9", 169.2, 48.0], ["M9", 169.2, 52.0], ["M9", 169.2, 56.0],
  ["M9", 212.4, 44.0], ["M9", 212.4, 48.0], ["M9", 212.4, 52.0], ["M9", 212.4, 56.0],
  ["M9", 244.8, 44.0], ["M9", 244.8, 48.0], ["M9", 244.8, 52.0], ["M9", 244.8, 56.0],
  ["M9", 255.6, 44.0], ["M9", 255.6, 48.0], ["M9", 255.6, 52.0], ["M9", 255.6, 56.0],
  ["M9", 288.0, 44.0], ["M9", 288.0, 48.0], ["M9", 288.0, 52.0], ["M9", 288.0, 56.0],
  ["M9", 331.2, 44.0], ["M9", 331.2, 48.0], ["M9", 331.2, 52.0], ["M9", 331.2, 56.0],
  ["M9", 363.6, 44.0], ["M9", 363.6, 48.0], ["M9", 363.6, 52.0], ["M9", 363.6, 56.0],
  ["M9", 374.4, 44.0], ["M9", 374.4, 48.0], ["M9", 374.4, 52.0], ["M9", 374.4, 56.0],
  ["M9", 406.8, 44.0], ["M9", 406.8, 48.0], ["M9", 406.8, 52.0], ["M9", 406.8, 56.0],
  ["M9", 417.6, 44.0], ["M9", 417.6, 48.0], ["M9", 417.6, 52.0], ["M9", 417.6, 56.0],
  ["M9", 450.0, 44.0], ["M9", 450.0, 48.0], ["M9", 450.0, 52.0], ["M9", 450.0, 56.0],
  ["M9", 482.4, 44.0], ["M9", 482.4, 48.0], ["M9", 482.4, 52.0], ["M9", 482.4, 56.0],
  ["M9", 493.2, 44.0], ["M9", 493.2, 48.0], ["M9", 493.2, 52.0], ["M9", 493.2, 56.0],
  ["M9", 525.6, 44.0], ["M9", 525.6, 48.0], ["M9", 525.6, 52.0], ["M9", 525.6, 56.0],
  ["M9", 536.4, 44.0], ["M9", 536.4, 48.0], ["M9", 536.4, 52.0], ["M9", 536.4, 56.0],
  ["M9", 568.8, 44.0], ["M9", 568.8, 48.0], ["M9", 568.8, 52.0], ["M9", 568.8, 56.0],
  ["M9", 612.0, 44.0], ["M9", 612.0, 48.0], ["M9", 612.0, 52.0], ["M9", 612.0, 56.0],
  ["M9", 644.4, 44.0], ["M9", 644.4, 48.0], ["M9", 644.4, 52.0], ["M9", 644.4, 56.0],
  ["M9", 655.2, 44.0], ["M9", 655.2, 48.0], ["M9", 655.2, 52.0], ["M9", 655.2, 56.0],
  ["M9", 7.2, 84.0], ["M9", 7.2, 88.0], ["M9", 7.2, 92.0], ["M9", 7.2, 96.0],
  ["M9", 18.0, 84.0], ["M9", 18.0, 88.0], ["M9", 18.0, 92.0], ["M9", 18.0, 96.0],
  ["M9", 50.4, 84.0], ["M9", 50.4, 88.0], ["M9", 50.4, 92.0], ["M9", 50.4, 96.0],
  ["M9", 82.8, 84.0], ["M9", 82.8, 88.0], ["M9", 82.8, 92.0], ["M9", 82.8, 96.0],
  ["M9", 93.6, 84.0], ["M9", 93.6, 88.0], ["M9", 93.6, 92.0], ["M9", 93.6, 96.0],
  ["M9", 126.0, 84.0], ["M9", 126.0, 88.0], ["M9", 126.0, 92.0], ["M9", 126.0, 96.0],
  ["M9", 136.8, 84.0], ["M9", 136.8, 88.0], ["M9", 136.8, 92.0], ["M9", 136.8, 96.0],
  ["M9", 169.2, 84.0], ["M9", 169.2, 88.0], ["M9", 169.2, 92.0], ["M9", 169.2, 96.0],
  ["M9", 212.4, 84.0], ["M9", 212.4, 88.0], ["M9", 212.4, 92.0], ["M9", 212.4, 96.0],
  ["M9", 244.8, 84.0], ["M9", 244.8, 88.0], ["M9", 244.8, 92.0], ["M9", 244.8, 96.0],
  ["M9", 255.6, 84.0], ["M9", 255.6, 88.0], ["M9", 255.6, 92.0], ["M9", 255.6, 96.0],
  ["M9", 288.0, 84.0], ["M9", 288.0, 88.0], ["M9", 288.0, 92.0], ["M9", 288.0, 96.0],
  ["M9", 331.2, 84.0], ["M9", 331.2, 88.0], ["M9", 331.2, 92.0], ["M9", 331.2, 96.0],
  ["M9", 363.6, 84.0], ["M9", 363.6, 88.0], ["M9", 363.6, 92.0], ["M9", 363.6, 96.0],
  ["M9", 374.4, 84.0], ["M9", 374.4, 88.0], ["M9", 374.4, 92.0], ["M9", 374.4, 96.0],
  ["M9", 406.8, 84.0], ["M9", 406.8, 88.0], ["M9", 406.8, 92.0], ["M9", 406.8, 96.0],
  ["M9", 417.6, 84.0], ["M9", 417.6, 88.0], ["M9", 417.6, 92.0], ["M9", 417.6, 96.0],
  ["M9", 450.0, 84.0], ["M9", 450.0, 88.0], ["M9", 450.0, 92.0], ["M9", 450.0, 96.0],
  ["M9", 482.4, 84.0], ["M9", 482.4, 88.0], ["M9", 482.4, 92.0], ["M9", 482.4, 96.0],
  ["M9", 493.2, 84.0], ["M9", 493.2, 88.0], ["M9", 493.2, 92.0], ["M9", 493.2, 96.0],
  ["M9", 525.6, 84.0], ["M9", 525.6, 88.0], ["M9", 525.6, 92.0], ["M9", 525.6, 96.0],
  ["M9", 536.4, 84.0], ["M9", 536.4, 88.0], ["M9", 536.4, 92.0], ["M9", 536.4, 96.0],
  ["M9", 568.8, 84.0], ["M9", 568.8, 88.0], ["M9", 568.8, 92.0], ["M9", 568.8, 96.0],
  ["M9", 612.0, 84.0], ["M9", 612.0, 88.0], ["M9", 612.0, 92.0], ["M9", 612.0, 96.0],
  ["M9", 644.4, 84.0], ["M9", 644.4, 88.0], ["M9", 644.4, 92.0], ["M9", 644.4, 96.0],
  ["M9", 655.2, 84.0], ["M9", 655.2, 88.0], ["M9", 655.2, 92.0], ["M9", 655.2, 96.0],
  ["M9", 7.2, 124.0], ["M9", 7.2, 128.0], ["M9", 7.2, 132.0], ["M9", 7.2, 136.0],
  ["M9", 18.0, 124.0], ["M9", 18.0, 128.0], ["M9", 18.0, 132.0], ["M9", 18.0, 136.0],
  ["M9", 50.4, 124.0], ["M9", 50.4, 128.0], ["M9", 50.4, 132.0], ["M9", 50.4, 136.0],
  ["M9", 82.8, 124.0], ["M9", 82.8, 128.0], ["M9", 82.8, 132.0], ["M9", 82.8, 136.0],
  ["M9", 93.6, 124.0], ["M9", 93.6, 128.0], ["M9", 93.6, 132.0], ["M9", 93.6, 136.0],
  ["M9", 126.0, 124.0], ["M9", 126.0, 128.0], ["M9", 126.0, 132.0], ["M9", 126.0, 136.0],
  ["M9", 136.8, 124.0], ["M9", 136.8, 128.0], ["M9", 136.8, 132.0], ["M9", 136.8, 136.0],
  ["M9", 169.2, 124.0], ["M9", 169.2, 128.0], ["M9", 169.2, 132.0], ["M9", 169.2, 136.0],
  ["M9", 212.4, 124.0], ["M9", 212.4, 128.0], ["M9", 212.4, 132.0], ["M9", 212.4, 136.0],
  ["M9", 244.8, 124.0], ["M9", 244.8, 128.0], ["M9", 244.8, 132.0], ["M9", 244.8, 136.0],
  ["M9", 255.6, 124.0], ["M9", 255.6, 128.0], ["M9", 255.6, 132.0], ["M9", 255.6, 136.0],
  ["M9", 288.0, 124.0], ["M9", 288.0, 128.0], ["M9", 288.0, 132.0], ["M9", 288.0, 136.0],
  ["M9", 331.2, 124.0], ["M9", 331.2, 128.0], ["M9", 331.2, 132.0], ["M9", 331.2, 136.0],
  ["M9", 363.6, 124.0], ["M9", 363.6, 128.0], ["M9", 363.6, 132.0], ["M9", 363.6, 136.0],
  ["M9", 374.4, 124.0], ["M9", 374.4, 128.0], ["M9", 374.4, 132.0], ["M9", 374.4, 136.0],
  ["M9", 406.8, 124.0], ["M9", 406.8, 128.0], ["M9", 406.8, 132.0], ["M9", 406.8, 136.0],
  ["M9", 417.6, 124.0], ["M9", 417.6, 128.0], ["M9", 417.6, 132.0], ["M9", 417.6, 136.0],
  ["M9", 450.0, 124.0], ["M9", 450.0, 128.0], ["M9", 450.0, 132.0], ["M9", 450.0, 136.0],
  ["M9", 482.4, 124.0], ["M9", 482.4, 128.0], ["M9", 482.4, 132.0], ["M9", 482.4, 136.0],
  ["M9", 493.2, 124.0], ["M9", 493.2, 128.0], ["M9", 493.2, 132.0], ["M9", 493.2, 136.0],
  ["M9", 525.6, 124.0], ["M9", 525.6, 128.0], ["M9", 525.6, 132.0], ["M9", 525.6, 136.0],
  ["M9", 536.4, 124.0], ["M9", 536.4, 128.0], ["M9", 536.4, 132.0], ["M9", 536.4, 136.0],
  ["M9", 568.8, 124.0], ["M9", 568.8, 128.0], ["M9", 568.8, 132.0], ["M9", 568.8, 136.0],
  ["M9", 612.0, 124.0], ["M9", 612.0, 128.0], ["M9", 612.0, 132.0], ["M9", 612.0, 136.0],
  ["M9", 644.4, 124.0], ["M9", 644.4, 128.0], ["M9", 644.4, 132.0], ["M9", 644.4, 136.0],
  ["M9", 655.2, 124.0], ["M9", 655.2, 128.0], ["M9", 655.2, 132.0], ["M9", 655.2, 136.0],
  ["M9", 7.2, 164.0], ["M9", 7.2, 168.0], ["M9", 7.2, 172.0], ["M9", 7.2, 176.0],
  ["M9", 18.0, 164.0], ["M9", 18.0, 168.0], ["M9", 18.0, 172.0], ["M9", 18.0, 176.0],
  ["M9", 50.4, 164.0], ["M9", 50.4, 168.0], ["M9", 50.4, 172.0], ["M9", 50.4, 176.0],
  ["M9", 82.8, 164.0], ["M9", 82.8, 168.0], ["M9", 82.8, 172.0], ["M9", 82.8, 176.0],
  ["M9", 93.6, 164.0], ["M9", 93.6, 168.0], ["M9", 93.6, 172.0], ["M9", 93.6, 176.0],
  ["M9", 126.0, 164.0], ["M9", 126.0, 168.0], ["M9", 126.0, 172.0], ["M9", 126.0, 176.0],
  ["M9", 136.8, 164.0], ["M9", 136.8, 168.0], ["M9", 136.8, 172.0], ["M9", 136.8, 176.0],
  ["M9", 169.2, 164.0], ["M9", 169.2, 168.0], ["M9", 169.2, 172.0], ["M9", 169.2, 176.0],
  ["M9", 212.4, 164.0], ["M9", 212.4, 168.0], ["M9", 212.4, 172.0], ["M9", 212.4, 176.0],
  ["M9", 244.8, 164.0], ["M9", 244.8, 168.0], ["M9", 244.8, 172.0], ["M9", 244.8, 176.0],
  ["M9", 255.6, 164.0], ["M9", 255.6, 168.0], ["M9", 255.6, 172.0], ["M9", 255.6, 176.0],
  ["M9", 288.0, 164.0], ["M9", 288.0, 168.0], ["M9", 288.0, 172.0], ["M9", 288.0, 176.0],
  ["M9", 331.2, 164.0], ["M9", 331.2, 168.0], ["M9", 331.2, 172.0], ["M9", 331.2, 176.0],
  ["M9", 363.6, 164.0], ["M9", 363.6, 168.0], ["M9", 363.6, 172.0], ["M9", 363.6, 176.0],
  ["M9", 374.4, 164.0], ["M9", 374.4, 168.0], ["M9", 374.4, 172.0], ["M9", 374.4, 176.0],
  ["M9", 406.8, 164.0], ["M9", 406.8, 168.0], ["M9", 406.8, 172.0], ["M9", 406.8, 176.0],
  ["M9", 417.6, 164.0], ["M9", 417.6, 168.0], ["M9", 417.6, 172.0], ["M9", 417.6, 176.0],
  ["M9", 450.0, 164.0], ["M9", 450.0, 168.0], ["M9", 450.0, 172.0], ["M9", 450.0, 176.0],
  ["M9", 482.4, 164.0], ["M9", 482.4, 168.0], ["M9", 482.4, 172.0], ["M9", 482.4, 176.0],
  ["M9", 493.2, 164.0], ["M9", 493.2, 168.0], ["M9", 493.2, 172.0], ["M9", 493.2, 176.0],
  ["M9", 525.6, 164.0], ["M9", 525.6, 168.0], ["M9", 525.6, 172.0], ["M9", 525.6, 176.0],
  ["M9", 536.4, 164.0], ["M9", 536.4, 168.0], ["M9", 536.4, 172.0], ["M9", 536.4, 176.0],
  ["M9", 568.8, 164.0], ["M9", 568.8, 168.0], ["M9", 568.8, 172.0], ["M9", 568.8, 176.0],
  ["M9", 612.0, 164.0], ["M9", 612.0, 168.0], ["M9", 612.0, 172.0], ["M9", 612.0, 176.0],
  ["M9", 644.4, 164.0], ["M9", 644.4, 168.0], ["M9", 644.4, 172.0], ["M9", 644.4, 176.0],
  ["M9", 655.2, 164.0], ["M9", 655.2, 168.0], ["M9", 655.2, 172.0], ["M9", 655.2, 176.0],
  ["M9", 7.2, 204.0], ["M9", 7.2, 208.0], ["M9", 7.2, 212.0], ["M9", 7.2, 216.0],
  ["M9", 18.0, 204.0], ["M9", 18.0, 208.0], ["M9", 18.0, 212.0], ["M9", 18.0, 216.0],
  ["M9", 50.4, 204.0], ["M9", 50.4, 208.0], ["M9", 50.4, 212.0], ["M9", 50.4, 216.0],
  ["M9", 82.8, 204.0], ["M9", 82.8, 208.0], ["M9", 82.8, 212.0], ["M9", 82.8, 216.0],
  ["M9", 93.6, 204.0], ["M9", 93.6, 208.0], ["M9", 93.6, 212.0], ["M9", 93.6, 216.0],
  ["M9", 126.0, 204.0], ["M9", 126.0, 208.0], ["M9", 126.0, 212.0], ["M9", 126.0, 216.0],
  ["M9", 136.8, 204.0], ["M9", 136.8, 208.0], ["M9", 136.8, 212.0], ["M9", 136.8, 216.0],
  ["M9", 169.2, 204.0], ["M9", 169.2, 208.0], ["M9", 169.2, 212.0], ["M9", 169.2, 216.0],
  ["M9", 212.4, 204.0], ["M9", 212.4, 208.0], ["M9", 212.4, 212.0], ["M9", 212.4, 216.0],
  ["M9", 244.8, 204.0], ["M9", 244.8, 208.0], ["M9", 244.8, 212.0], ["M9", 244.8, 216.0],
  ["M9", 255.6, 204.0], ["M9", 255.6, 208.0], ["M9", 255.6, 212.0], ["M9", 255.6, 216.0],
  ["M9", 288.0, 204.0], ["M9", 288.0, 208.0], ["M9", 288.0, 212.0], ["M9", 288.0, 216.0],
  ["M9", 331.2, 204.0], ["M9", 331.2, 208.0], ["M9", 331.2, 212.0], ["M9", 331.2, 216.0],
  ["M9", 363.6, 204.0], ["M9", 363.6, 208.0], ["M9", 363.6, 212.0], ["M9", 363.6, 216.0],
  ["M9", 374.4, 204.0], ["M9", 374.4, 208.0], ["M9", 374.4, 212.0], ["M9", 374.4, 216.0],
  ["M9", 406.8, 204.0], ["M9", 406.8, 208.0], ["M9", 406.8, 212.0], ["M9", 406.8, 216.0],
  ["M9", 417.6, 204.0], ["M9", 417.6, 208.0], ["M9", 417.6, 212.0], ["M9", 417.6, 216.0],
  ["M9", 450.0, 204.0], ["M9", 450.0, 208.0], ["M9", 450.0, 212.0], ["M9", 450.0, 216.0],
  ["M9", 482.4, 204.0], ["M9", 482.4, 208.0], ["M9", 482.4, 212.0], ["M9", 482.4, 216.0],
  ["M9", 493.2, 204.0], ["M9", 493.2, 208.0], ["M9", 493.2, 212.0], ["M9", 493.2, 216.0],
  ["M9", 525.6, 204.0], ["M9", 525.6, 208.0], ["M9", 525.6, 212.0], ["M9", 525.6, 216.0],
  ["M9", 536.4, 204.0], ["M9", 536.4, 208.0], ["M9", 536.4, 212.0], ["M9", 536.4, 216.0],
  ["M9", 568.8, 204.0], ["M9", 568.8, 208.0], ["M9", 568.8, 212.0], ["M9", 568.8, 216.0],
  ["M9", 612.0, 204.0], ["M9", 612.0, 208.0], ["M9", 612.0, 212.0], ["M9", 612.0, 216.0],
  ["M9", 644.4, 204.0], ["M9", 644.4, 208.0], ["M9", 644.4, 212.0], ["M9", 644.4, 216.0],
  ["M9", 655.2, 204.0], ["M9", 655.2, 208.0], ["M9", 655.2, 212.0], ["M9", 655.2, 216.0],
  ["M9", 7.2, 244.0], ["M9", 7.2, 248.0], ["M9", 7.2, 252.0], ["M9", 7.2, 256.0],
  ["M9", 18.0, 244.0], ["M9", 18.0, 248.0], ["M9", 18.0, 252.0], ["M9", 18.0, 256.0],
  ["M9", 50.4, 244.0], ["M9", 50.4, 248.0], ["M9", 50.4, 252.0], ["M9", 50.4, 256.0],
  ["M9", 82.8, 244.0], ["M9", 82.8, 248.0], ["M9", 82.8, 252.0], ["M9", 82.8, 256.0],
  ["M9", 93.6, 244.0], ["M9", 93.6, 248.0], ["M9", 93.6, 252.0], ["M9", 93.6, 256.0],
  ["M9", 126.0, 244.0], ["M9", 126.0, 248.0], ["M9", 126.0, 252.0], ["M9", 126.0, 256.0],
  ["M9", 136.8, 244.0], ["M9", 136.8, 248.0], ["M9", 136.8, 252.0], ["M9", 136.8, 256.0],
  ["M9", 169.2, 244.0], ["M9", 169.2, 248.0], ["M9", 169.2, 252.0], ["M9", 169.2, 256.0],
  ["M9", 212.4, 244.0], ["M9", 212.4, 248.0], ["M9", 212.4, 252.0], ["M9", 212.4, 256.0],
  ["M9", 244.8, 244.0], ["M9", 244.8, 248.0], ["M9", 244.8, 252.0], ["M9", 244.8, 256.0],
  ["M9", 255.6, 244.0], ["M9", 255.6, 248.0], ["M9", 255.6, 252.0], ["M9", 255.6, 256.0],
  ["M9", 288.0, 244.0], ["M9", 288.0, 248.0], ["M9", 288.0, 252.0], ["M9", 288.0, 256.0],
  ["M9", 331.2, 244.0], ["M9", 331.2, 248.0], ["M9", 331.2, 252.0], ["M9", 331.2, 256.0],
  ["M9", 363.6, 244.0], ["M9", 363.6, 248.0], ["M9", 363.6, 252.0], ["M9", 363.6, 256.0],
  ["M9", 374.4, 244.0], ["M9", 374.4, 248.0], ["M9", 374.4, 252.0], ["M9", 374.4, 256.0],
  ["M9", 406.8, 244.0], ["M9", 406.8, 248.0], ["M9", 406.8, 252.0], ["M9", 406.8, 256.0],
  ["M9", 417.6, 244.0], ["M9", 417.6, 248.0], ["M9", 417.6, 252.0], ["M9", 417.6, 256.0],
  ["M9", 450.0, 244.0], ["M9", 450.0, 248.0], ["M9", 450.0, 252.0], ["M9", 450.0, 256.0],
  ["M9", 482.4, 244.0], ["M9", 482.4, 248.0], ["M9", 482.4, 252.0], ["M9", 482.4, 256.0],
  ["M9", 493.2, 244.0], ["M9", 493.2, 248.0], ["M9", 493.2, 252.0], ["M9", 493.2, 256.0],
  ["M9", 525.6, 244.0], ["M9", 525.6, 248.0], ["M9", 525.6, 252.0], ["M9", 525.6, 256.0],
  ["M9", 536.4, 244.0], ["M9", 536.4, 248.0], ["M9", 536.4, 252.0], ["M9", 536.4, 256.0],
  ["M9", 568.8, 244.0], ["M9", 568.8, 248.0], ["M9", 568.8, 252.0], ["M9", 568.8, 256.0],
  ["M9", 612.0, 244.0], ["M9", 612.0, 248.0], ["M9", 612.0, 252.0], ["M9", 612.0, 256.0],
  ["M9", 644.4, 244.0], ["M9", 644.4, 248.0], ["M9", 644.4, 252.0], ["M9", 644.4, 256.0],
  ["M9", 655.2, 244.0], ["M9", 655.2, 248.0], ["M9", 655.2, 252.0], ["M9", 655.2, 256.0],
  ["M9", 7.2, 284.0], ["M9", 7.2, 288.0], ["M9", 7.2, 292.0], ["M9", 7.2, 296.0],
  ["M9", 18.0, 284.0], ["M9", 18.0, 288.0], ["M9", 18.0, 292.0], ["M9", 18.0, 296.0],
  ["M9", 50.4, 284.0], ["M9", 50.4, 288.0], ["M9", 50.4, 292.0], ["M9", 50.4, 296.0],
  ["M9", 82.8, 284.0], ["M9", 82.8, 288.0], ["M9", 82.8, 292.0], ["M9", 82.8, 296.0],
  ["M9", 93.6, 284.0], ["M9", 93.6, 288.0], ["M9", 93.6, 292.0], ["M9", 93.6, 296.0],
  ["M9", 126.0, 284.0], ["M9", 126.0, 288.0], ["M9", 126.0, 292.0], ["M9", 126.0, 296.0],
  ["M9", 136.8, 284.0], ["M9", 136.8, 288.0], ["M9", 136.8, 292.0], ["M9", 136.8, 296.0],
  ["M9", 169.2, 284.0], ["M9", 169.2, 288.0], ["M9", 169.2, 292.0], ["M9", 169.2, 296.0],
  ["M9", 212.4, 284.0], ["M9", 212.4, 288.0], ["M9", 212.4, 292.0], ["M9", 212.4, 296.0],
  ["M9", 244.8, 284.0], ["M9", 244.8, 288.0], ["M9", 244.8, 292.0], ["M9", 244.8, 296.0],
  ["M9", 255.6, 284.0], ["M9", 255.6, 288.0], ["M9", 255.6, 292.0], ["M9", 255.6, 296.0],
  ["M9", 288.0, 284.0], ["M9", 288.0, 288.0], ["M9", 288.0, 292.0], ["M9", 288.0, 296.0],
  ["M9", 331.2, 284.0], ["M9", 331.2, 288.0], ["M9", 331.2, 292.0], ["M9", 331.2, 296.0],
  ["M9", 363.6, 284.0], ["M9", 363.6, 288.0], ["M9", 363.6, 292.0], ["M9", 363.6, 296.0],
  ["M9", 374.4, 284.0], ["M9", 374.4, 288.0], ["M9", 374.4, 292.0], ["M9", 374.4, 296.0],
  ["M9", 406.8, 284.0], ["M9", 406.8, 288.0], ["M9", 406.8, 292.0], ["M9", 406.8, 296.0],
  ["M9", 417.6, 284.0], ["M9", 417.6, 288.0], ["M9", 417.6, 292.0], ["M9", 417.6, 296.0],
  ["M9", 450.0, 284.0], ["M9", 450.0, 288.0], ["M9", 450.0, 292.0], ["M9", 450.0, 296.0],
  ["M9", 482.4, 284.0], ["M9", 482.4, 288.0], ["M9", 482.4, 292.0], ["M9", 482.4, 296.0],
  ["M9", 493.2, 284.0], ["M9", 493.2, 288.0], ["M9", 493.2, 292.0], ["M9", 493.2, 296.0],
  ["M9", 525.6, 284.0], ["M9", 525.6, 288.0], ["M9", 525.6, 292.0], ["M9", 525.6, 296.0],
  ["M9", 536.4, 284.0], ["M9", 536.4, 288.0], ["M9", 536.4, 292.0], ["M9", 536.4, 296.0],
  ["M9", 568.8, 284.0], ["M9", 568.8, 288.0], ["M9", 568.8, 292.0], ["M9", 568.8, 296.0],
  ["M9", 612.0, 284.0], ["M9", 612.0, 288.0], ["M9", 612.0, 292.0], ["M9", 612.0, 296.0],
  ["M9", 644.4, 284.0], ["M9", 644.4, 288.0], ["M9", 644.4, 292.0], ["M9", 644.4, 296.0],
  ["M9", 655.2, 284.0], ["M9", 655.2, 288.0], ["M9", 655.2, 292.0], ["M9", 655.2, 296.0],
]
sources.VSS = [
  ["M9", 25.6, 24.0], ["M9", 25.6, 28.0], ["M9", 25.6, 32.0], ["M9", 25.6, 36.0],
  ["M9", 36.4, 24.0], ["M9", 36.4, 28.0], ["M9", 36.4, 32.0], ["M9", 36.4, 36.0],
  ["M9", 68.8, 24.0], ["M9", 68.8, 28.0], ["M9", 68.8, 32.0], ["M9", 68.8, 36.0],
  ["M9", 112.0, 24.0], ["M9", 112.0, 28.0], ["M9", 112.0, 32.0], ["M9", 112.0, 36.0],
  ["M9", 144.4, 24.0], ["M9", 144.4, 28.0], ["M9", 144.4, 32.0], ["M9", 144.4, 36.0],
  ["M9", 155.2, 24.0], ["M9", 155.2, 28.0], ["M9", 155.2, 32.0], ["M9", 155.2, 36.0],
  ["M9", 187.6, 24.0], ["M9", 187.6, 28.0], ["M9", 187.6, 32.0], ["M9", 187.6, 36.0],
  ["M9", 230.8, 24.0], ["M9", 230.8, 28.0], ["M9", 230.8, 32.0], ["M9", 230.8, 36.0],
  ["M9", 263.2, 24.0], ["M9", 263.2, 28.0], ["M9", 263.2, 32.0], ["M9", 263.2, 36.0],
  ["M9", 274.0, 24.0], ["M9", 274.0, 28.0], ["M9", 274.0, 32.0], ["M9", 274.0, 36.0],
  ["M9", 306.4, 24.0], ["M9", 306.4, 28.0], ["M9", 306.4, 32.0], ["M9", 306.4, 36.0],
  ["M9", 317.2, 24.0], ["M9", 317.2, 28.0], ["M9", 317.2, 32.0], ["M9", 317.2, 36.0],
  ["M9", 349.6, 24.0], ["M9", 349.6, 28.0], ["M9", 349.6, 32.0], ["M9", 349.6, 36.0],
  ["M9", 382.0, 24.0], ["M9", 382.0, 28.0], ["M9", 382.0, 32.0], ["M9", 382.0, 36.0],
  ["M9", 392.8, 24.0], ["M9", 392.8, 28.0], ["M9", 392.8, 32.0], ["M9", 392.8, 36.0],
  ["M9", 425.2, 24.0], ["M9", 425.2, 28.0], ["M9", 425.2, 32.0], ["M9", 425.2, 36.0],
  ["M9", 436.0, 24.0], ["M9", 436.0, 28.0], ["M9", 436.0, 32.0], ["M9", 436.0, 36.0],
  ["M9", 468.4, 24.0], ["M9", 468.4, 28.0], ["M9", 468.4, 32.0], ["M9", 468.4, 36.0],
  ["M9", 511.6, 24.0], ["M9", 511.6, 28.0], ["M9", 511.6, 32.0], ["M9", 511.6, 36.0],
  ["M9", 544.0, 24.0], ["M9", 544.0, 28.0], ["M9", 544.0, 32.0], ["M9", 544.0, 36.0],
  ["M9", 554.8, 24.0], ["M9", 554.8, 28.0], ["M9", 554.8, 32.0], ["M9", 554.8, 36.0],
  ["M9", 587.2, 24.0], ["M9", 587.2, 28.0], ["M9", 587.2, 32.0], ["M9", 587.2, 36.0],
  ["M9", 598.0, 24.0], ["M9", 598.0, 28.0], ["M9", 598.0, 32.0], ["M9", 598.0, 36.0],
  ["M9", 630.4, 24.0], ["M9", 630.4, 28.0], ["M9", 630.4, 32.0], ["M9", 630.4, 36.0],
  ["M9", 25.6, 64.0], ["M9", 25.6, 68.0], ["M9", 25.6, 72.0], ["M9", 25.6, 76.0],
  ["M9", 36.4, 64.0], ["M9", 36.4, 68.0], ["M9", 36.4, 72.0], ["M9", 36.4, 76.0],
  ["M9", 68.8, 64.0], ["M9", 68.8, 68.0], ["M9", 68.8, 72.0], ["M9", 68.8, 76.0],
  ["M9", 112.0, 64.0], ["M9", 112.0, 68.0], ["M9", 112.0, 72.0], ["M9", 112.0, 76.0],
  ["M9", 144.4, 64.0], ["M9", 144.4, 68.0], ["M9", 144.4, 72.0], ["M9", 144.4, 76.0],
  ["M9", 155.2, 64.0], ["M9", 155.2, 68.0], ["M9", 155.2, 72.0], ["M9", 155.2, 76.0],
  ["M9", 187.6, 64.0], ["M9", 187.6, 68.0], ["M9", 187.6, 72.0], ["M9", 187.6, 76.0],
  ["M9", 230.8, 64.0], ["M9", 230.8, 68.0], ["M9", 230.8, 72.0], ["M9", 230.8, 76.0],
  ["M9", 263.2, 64.0], ["M9", 263.2, 68.0], ["M9", 263.2, 72.0], ["M9", 263.2, 76.0],
  ["M9", 274.0, 64.0], ["M9", 274.0, 68.0], ["M9", 274.0, 72.0], ["M9", 274.0, 76.0],
  ["M9", 306.4, 64.0], ["M9", 306.4, 68.0], ["M9", 306.4, 72.0], ["M9", 306.4, 76.0],
  ["M9", 317.2, 64.0], ["M9", 317.2, 68.0], ["M9", 317.2, 72.0], ["M9", 317.2, 76.0],
  ["M9", 349.6, 64.0], ["M9", 349.6, 68.0], ["M9", 349.6, 72.0], ["M9", 349.6, 76.0],
  ["M9", 382.0, 64.0], ["M9", 382.0, 68.0], ["M9", 382.0, 72.0], ["M9", 382.0, 76.0],
  ["M9", 392.8, 64.0], ["M9", 392.8, 68.0], ["M9", 392.8, 72.0], ["M9", 392.8, 76.0],
  ["M9", 425.2, 64.0], ["M9", 425.2, 68.0], ["M9", 425.2, 72.0], ["M9", 425.2, 76.0],
  ["M9", 436.0, 64.0], ["M9", 436.0, 68.0], ["M9", 436.0, 72.0], ["M9", 436.0, 76.0],
  ["M9", 468.4, 64.0], ["M9", 468.4, 68.0], ["M9", 468.4, 72.0], ["M9", 468.4, 76.0],
  ["M9", 511.6, 64.0], ["M9", 511.6, 68.0], ["M9", 511.6, 72.0], ["M9", 511.6, 76.0],
  ["M9", 544.0, 64.0], ["M9", 544.0, 68.0], ["M9", 544.0, 72.0], ["M9", 544.0, 76.0],
  ["M9", 554.8, 64.0], ["M9", 554.8, 68.0], ["M9", 554.8, 72.0], ["M9", 554.8, 76.0],
  ["M9", 587.2, 64.0], ["M9", 587.2, 68.0], ["M9", 587.2, 72.0], ["M9", 587.2, 76.0],
  ["M9", 598.0, 64.0], ["M9", 598.0, 68.0], ["M9", 598.0, 72.0], ["M9", 598.0, 76.0],
  ["M9", 630.4, 64.0], ["M9", 630.4, 68.0], ["M9", 630.4, 72.0], ["M9", 630.4, 76.0],
  ["M9", 25.6, 104.0], ["M9", 25.6, 108.0], ["M9", 25.6, 112.0], ["M9", 25.6, 116.0],
  ["M9", 36.4, 104.0], ["M9", 36.4, 108.0], ["M9", 36.4, 112.0], ["M9", 36.4, 116.0],
  ["M9", 68.8, 104.0], ["M9", 68.8, 108.0], ["M9", 68.8, 112.0], ["M9", 68.8, 116.0],
  ["M9", 112.0, 104.0], ["M9", 112.0, 108.0], ["M9", 112.0, 112.0], ["M9", 112.0, 116.0],
  ["M9", 144.4, 104.0], ["M9", 144.4, 108.0], ["M9", 144.4, 112.0], ["M9", 144.4, 116.0],
  ["M9", 155.2, 104.0], ["M9", 155.2, 108.0], ["M9", 155.2, 112.0], ["M9", 155.2, 116.0],
  ["M9", 187.6, 104.0], ["M9", 187.6, 108.0], ["M9", 187.6, 112.0], ["M9", 187.6, 116.0],
  ["M9", 230.8, 104.0], ["M9", 230.8, 108.0], ["M9", 230.8, 112.0], ["M9", 230.8, 116.0],
  ["M9", 263.2, 104.0], ["M9", 263.2, 108.0], ["M9", 263.2, 112.0], ["M9", 263.2, 116.0],
  ["M9", 274.0, 104.0], ["M9", 274.0, 108.0], ["M9", 274.0, 112.0], ["M9", 274.0, 116.0],
  ["M9", 306.4, 104.0], ["M9", 306.4, 108.0], ["M9", 306.4, 112.0], ["M9", 306.4, 116.0],
  ["M9", 317.2, 104.0], ["M9", 317.2, 108.0], ["M9", 317.2, 112.0], ["M9", 317.2, 116.0],
  ["M9", 349.6, 104.0], ["M9", 349.6, 108.0], ["M9", 349.6, 112.0], ["M9", 349.6, 116.0],
  ["M9", 382.0, 104.0], ["M9", 382.0, 108.0], ["M9", 382.0, 112.0], ["M9", 382.0, 116.0],
  ["M9", 392.8, 104.0], ["M9", 392.8, 108.0], ["M9", 392.8, 112.0], ["M9", 392.8, 116.0],
  ["M9", 425.2, 104.0], ["M9", 425.2, 108.0], ["M9", 425.2, 112.0], ["M9", 425.2, 116.0],
  ["M9", 436.0, 104.0], ["M9", 436.0, 108.0], ["M9", 436.0, 112.0], ["M9", 436.0, 116.0],
  ["M9", 468.4, 104.0], ["M9", 468.4, 108.0], ["M9", 468.4, 112.0], ["M9", 468.4, 116.0],
  ["M9", 511.6, 104.0], ["M9", 511.6, 108.0], ["M9", 511.6, 112.0], ["M9", 511.6, 116.0],
  ["M9", 544.0, 104.0], ["M9", 544.0, 108.0], ["M9", 544.0, 112.0], ["M9", 544.0, 116.0],
  ["M9", 554.8, 104.0], ["M9", 554.8, 108.0], ["M9", 554.8, 112.0], ["M9", 554.8, 116.0],
  ["M9", 587.2, 104.0], ["M9", 587.2, 108.0], ["M9", 587.2, 112.0], ["M9", 587.2, 116.0],
  ["M9", 598.0, 104.0], ["M9", 598.0, 108.0], ["M9", 598.0, 112.0], ["M9", 598.0, 116.0],
  ["M9", 630.4, 104.0], ["M9", 630.4, 108.0], ["M9", 630.4, 112.0], ["M9", 630.4, 116.0],
  ["M9", 25.6, 144.0], ["M9", 25.6, 148.0], ["M9", 25.6, 152.0], ["M9", 25.6, 156.0],
  ["M9", 36.4, 144.0], ["M9", 36.4, 148.0], ["M9", 36.4, 152.0], ["M9", 36.4, 156.0],
  ["M9", 68.8, 144.0], ["M9", 68.8, 148.0], ["M9", 68.8, 152.0], ["M9", 68.8, 156.0],
  ["M9", 112.0, 144.0], ["M9", 112.0, 148.0], ["M9", 112.0, 152.0], ["M9", 112.0, 156.0],
  ["M9", 144.4, 144.0], ["M9", 144.4, 148.0], ["M9", 144.4, 152.0], ["M9", 144.4, 156.0],
  ["M9", 155.2, 144.0], ["M9", 155.2, 148.0], ["M9", 155.2, 152.0], ["M9", 155.2, 156.0],
  ["M9", 187.6, 144.0], ["M9", 187.6, 148.0], ["M9", 187.6, 152.0], ["M9", 187.6, 156.0],
  ["M9", 230.8, 144.0], ["M9", 230.8, 148.0], ["M9", 230.8, 152.0], ["M9", 230.8, 156.0],
  ["M9", 263.2, 144.0], ["M9", 263.2, 148.0], ["M9", 263.2, 152.0], ["M9", 263.2, 156.0],
  ["M9", 274.0, 144.0], ["M9", 274.0, 148.0], ["M9", 274.0, 152.0], ["M9", 274.0, 156.0],
  ["M9", 306.4, 144.0], ["M9", 306.4, 148.0], ["M9", 306.4, 152.0], ["M9", 306.4, 156.0],
  ["M9", 317.2, 144.0], ["M9", 317.2, 148.0], ["M9", 317.2, 152.0], ["M9", 317.2, 156.0],
  ["M9", 349.6, 144.0], ["M9", 349.6, 148.0], ["M9", 349.6, 152.0], ["M9", 349.6, 156.0],
  ["M9", 382.0, 144.0], ["M9", 382.0, 148.0], ["M9", 382.0, 152.0], ["M9", 382.0, 156.0],
  ["M9", 392.8, 144.0], ["M9", 392.8, 148.0], ["M9", 392.8, 152.0], ["M9", 392.8, 156.0],
  ["M9", 425.2, 144.0], ["M9", 425.2, 148.0], ["M9", 425.2, 152.0], ["M9", 425.2, 156.0],
  ["M9", 436.0, 144.0], ["M9", 436.0, 148.0], ["M9", 436.0, 152.0], ["M9", 436.0, 156.0],
  ["M9", 468.4, 144.0], ["M9", 468.4, 148.0], ["M9", 468.4, 152.0], ["M9", 468.4, 156.0],
  ["M9", 511.6, 144.0], ["M9", 511.6, 148.0], ["M9", 511.6, 152.0], ["M9", 511.6, 156.0],
  ["M9", 544.0, 144.0], ["M9", 544.0, 148.0], ["M9", 544.0, 152.0], ["M9", 544.0, 156.0],
  ["M9", 554.8, 144.0], ["M9", 554.8, 148.0], ["M9", 554.8, 152.0], ["M9", 554.8, 156.0],
  ["M9", 587.2, 144.0], ["M9", 587.2, 148.0], ["M9", 587.2, 152.0], ["M9", 587.2, 156.0],
  ["M9", 598.0, 144.0], ["M9", 598.0, 148.0], ["M9", 598.0, 152.0], ["M9", 598.0, 156.0],
  ["M9", 630.4, 144.0], ["M9", 630.4, 148.0], ["M9", 630.4, 152.0], ["M9", 630.4, 156.0],
  ["M9", 25.6, 184.0], ["M9", 25.6, 188.0], ["M9", 25.6, 192.0], ["M9", 25.6, 196.0],
  ["M9", 36.4, 184.0], ["M9", 36.4, 188.0], ["M9", 36.4, 192.0], ["M9", 36.4, 196.0],
  ["M9", 68.8, 184.0], ["M9", 68.8, 188.0], ["M9", 68.8, 192.0], ["M9", 68.8, 196.0],
  ["M9", 112.0, 184.0], ["M9", 112.0, 188.0], ["M9", 112.0, 192.0], ["M9", 112.0, 196.0],
  ["M9", 144.4, 184.0], ["M9", 144.4, 188.0], ["M9", 144.4, 192.0], ["M9", 144.4, 196.0],
  ["M9", 155.2, 184.0], ["M9", 155.2, 188.0], ["M9", 155.2, 192.0], ["M9", 155.2, 196.0],
  ["M9", 187.6, 184.0], ["M9", 187.6, 188.0], ["M9", 187.6, 192.0], ["M9", 187.6, 196.0],
  ["M9", 230.8, 184.0], ["M9", 230.8, 188.0], ["M9", 230.8, 192.0], ["M9", 230.8, 196.0],
  ["M9", 263.2, 184.0], ["M9", 263.2, 188.0], ["M9", 263.2, 192.0], ["M9", 263.2, 196.0],
  ["M9", 274.0, 184.0], ["M9", 274.0, 188.0], ["M9", 274.0, 192.0], ["M9", 274.0, 196.0],
  ["M9", 306.4, 184.0], ["M9", 306.4, 188.0], ["M9", 306.4, 192.0], ["M9", 306.4, 196.0],
  ["M9", 317.2, 184.0], ["M9", 317.2, 188.0], ["M9", 317.2, 192.0], ["M9", 317.2, 196.0],
  ["M9", 349.6, 184.0], ["M9", 349.6, 188.0], ["M9", 349.6, 192.0], ["M9", 349.6, 196.0],
  ["M9", 382.0, 184.0], ["M9", 382.0, 188.0], ["M9", 382.0, 192.0], ["M9", 382.0, 196.0],
  ["M9", 392.8, 184.0], ["M9", 392.8, 188.0], ["M9", 392.8, 192.0], ["M9", 392.8, 196.0],
  ["M9", 425.2, 184.0], ["M9", 425.2, 188.0], ["M9", 425.2, 192.0], ["M9", 425.2, 196.0],
  ["M9", 436.0, 184.0], ["M9", 436.0, 188.0], ["M9", 436.0, 192.0], ["M9", 436.0, 196.0],
  ["M9", 468.4, 184.0], ["M9", 468.4, 188.0], ["M9", 468.4, 192.0], ["M9", 468.4, 196.0],
  ["M9", 511.6, 184.0], ["M9", 511.6, 188.0], ["M9", 511.6, 192.0], ["M9", 511.6, 196.0],
  ["M9", 544.0, 184.0], ["M9", 544.0, 188.0], ["M9", 544.0, 192.0], ["M9", 544.0, 196.0],
  ["M9", 554.8, 184.0], ["M9", 554.8, 188.0], ["M9", 554.8, 192.0], ["M9", 554.8, 196.0],
  ["M9", 587.2, 184.0], ["M9", 587.2, 188.0], ["M9", 587.2, 192.0], ["M9", 587.2, 196.0],
  ["M9", 598.0, 184.0], ["M9", 598.0, 188.0], ["M9", 598.0, 192.0], ["M9", 598.0, 196.0],
  ["M9", 630.4, 184.0], ["M9", 630.4, 188.0], ["M9", 630.4, 192.0], ["M9", 630.4, 196.0],
  ["M9", 25.6, 224.0], ["M9", 25.6, 228.0], ["M9", 25.6, 232.0], ["M9", 25.6, 236.0],
  ["M9", 36.4, 224.0], ["M9", 36.4, 228.0], ["M9", 36.4, 232.0], ["M9", 36.4, 236.0],
  ["M9", 68.8, 224.0], ["M9", 68.8, 228.0], ["M9", 68.8, 232.0], ["M9", 68.8, 236.0],
  ["M9", 112.0, 224.0], ["M9", 112.0, 228.0], ["M9", 112.0, 232.0], ["M9", 112.0, 236.0],
  ["M9", 144.4, 224.0], ["M9", 144.4, 228.0], ["M9", 144.4, 232.0], ["M9", 144.4, 236.0],
  ["M9", 155.2, 224.0], ["M9", 155.2, 228.0], ["M9", 155.2, 232.0], ["M9", 155.2, 236.0],
  ["M9", 187.6, 224.0], ["M9", 187.6, 228.0], ["M9", 187.6, 232.0], ["M9", 187.6, 236.0],
  ["M9", 230.8, 224.0], ["M9", 230.8, 228.0], ["M9", 230.8, 232.0], ["M9", 230.8, 236.0],
  ["M9", 263.2, 224.0], ["M9", 263.2, 228.0], ["M9", 263.2, 232.0], ["M9", 263.2, 236.0],
  ["M9", 274.0, 224.0], ["M9", 274.0, 228.0], ["M9", 274.0, 232.0], ["M9", 274.0, 236.0],
  ["M9", 306.4, 224.0], ["M9", 306.4, 228.0], ["M9", 306.4, 232.0], ["M9", 306.4, 236.0],
  ["M9", 317.2, 224.0], ["M9", 317.2, 228.0], ["M9", 317.2, 232.0], ["M9", 317.2, 236.0],
  ["M9", 349.6, 224.0], ["M9", 349.6, 228.0], ["M9", 349.6, 232.0], ["M9", 349.6, 236.0],
  ["M9", 382.0, 224.0], ["M9", 382.0, 228.0], ["M9", 382.0, 232.0], ["M9", 382.0, 236.0],
  ["M9", 392.8, 224.0], ["M9", 392.8, 228.0], ["M9", 392.8, 232.0], ["M9", 392.8, 236.0],
  ["M9", 425.2, 224.0], ["M9", 425.2, 228.0], ["M9", 425.2, 232.0], ["M9", 425.2, 236.0],
  ["M9", 436.0, 224.0], ["M9", 436.0, 228.0], ["M9", 436.0, 232.0], ["M9", 436.0, 236.0],
  ["M9", 468.4, 224.0], ["M9", 468.4, 228.0], ["M9", 468.4, 232.0], ["M9", 468.4, 236.0],
  ["M9", 511.6, 224.0], ["M9", 511.6, 228.0], ["M9", 511.6, 232.0], ["M9", 511.6, 236.0],
  ["M9", 544.0, 224.0], ["M9", 544.0, 228.0], ["M9", 544.0, 232.0], ["M9", 544.0, 236.0],
  ["M9", 554.8, 224.0], ["M9", 554.8, 228.0], ["M9", 554.8, 232.0], ["M9", 554.8, 236.0],
  ["M9", 587.2, 224.0], ["M9", 587.2, 228.0], ["M9", 587.2, 232.0], ["M9", 587.2, 236.0],
  ["M9", 598.0, 224.0], ["M9", 598.0, 228.0], ["M9", 598.0, 232.0], ["M9", 598.0, 236.0],
  ["M9", 630.4, 224.0], ["M9", 630.4, 228.0], ["M9", 630.4, 232.0], ["M9", 630.4, 236.0],
  ["M9", 25.6, 264.0], ["M9", 25.6, 268.0], ["M9", 25.6, 272.0], ["M9", 25.6, 276.0],
  ["M9", 36.4, 264.0], ["M9", 36.4, 268.0], ["M9", 36.4, 272.0], ["M9", 36.4, 276.0],
  ["M9", 68.8, 264.0], ["M9", 68.8, 268.0], ["M9", 68.8, 272.0], ["M9", 68.8, 276.0],
  ["M9", 112.0, 264.0], ["M9", 112.0, 268.0], ["M9", 112.0, 272.0], ["M9", 112.0, 276.0],
  ["M9", 144.4, 264.0], ["M9", 144.4, 268.0], ["M9", 144.4, 272.0], ["M9", 144.4, 276.0],
  ["M9", 155.2, 264.0], ["M9", 155.2, 268.0], ["M9", 155.2, 272.0], ["M9", 155.2, 276.0],
  ["M9", 187.6, 264.0], ["M9", 187.6, 268.0], ["M9", 187.6, 272.0], ["M9", 187.6, 276.0],
  ["M9", 230.8, 264.0], ["M9", 230.8, 268.0], ["M9", 230.8, 272.0], ["M9", 230.8, 276.0],
  ["M9", 263.2, 264.0], ["M9", 263.2, 268.0], ["M9", 263.2, 272.0], ["M9", 263.2, 276.0],
  ["M9", 274.0, 264.0], ["M9", 274.0, 268.0], ["M9", 274.0, 272.0], ["M9", 274.0, 276.0],
  ["M9", 306.4, 264.0], ["M9", 306.4, 268.0], ["M9", 306.4, 272.0], ["M9", 306.4, 276.0],
  ["M9", 317.2, 264.0], ["M9", 317.2, 268.0], ["M9", 317.2, 272.0], ["M9", 317.2, 276.0],
  ["M9", 349.6, 264.0], ["M9", 349.6, 268.0], ["M9", 349.6, 272.0], ["M9", 349.6, 276.0],
  ["M9", 382.0, 264.0], ["M9", 382.0, 268.0], ["M9", 382.0, 272.0], ["M9", 382.0, 276.0],
  ["M9", 392.8, 264.0], ["M9", 392.8, 268.0], ["M9", 392.8, 272.0], ["M9", 392.8, 276.0],
  ["M9", 425.2, 264.0], ["M9", 425.2, 268.0], ["M9", 425.2, 272.0], ["M9", 425.2, 276.0],
  ["M9", 436.0, 264.0], ["M9", 436.0, 268.0], ["M9", 436.0, 272.0], ["M9", 436.0, 276.0],
  ["M9", 468.4, 264.0], ["M9", 468.4, 268.0], ["M9", 468.4, 272.0], ["M9", 468.4, 276.0],
  ["M9", 511.6, 264.0], ["M9", 511.6, 268.0], ["M9", 511.6, 272.0], ["M9", 511.6, 276.0],
  ["M9", 544.0, 264.0], ["M9", 544.0, 268.0], ["M9", 544.0, 272.0], ["M9", 544.0, 276.0],
  ["M9", 554.8, 264.0], ["M9", 554.8, 268.0], ["M9", 554.8, 272.0], ["M9", 554.8, 276.0],
  ["M9", 587.2, 264.0], ["M9", 587.2, 268.0], ["M9", 587.2, 272.0], ["M9", 587.2, 276.0],
  ["M9", 598.0, 264.0], ["M9", 598.0, 268.0], ["M9", 598.0, 272.0], ["M9", 598.0, 276.0],
  ["M9", 630.4, 264.0], ["M9", 630.4, 268.0], ["M9", 630.4, 272.0], ["M9", 630.4, 276.0],
]
# bumps end
