# ============================================================================
# iqe_eco.toml
# Sign-off configuration of the release 1.2 ECO
# ============================================================================

include = "signoff/iqe.limits.toml"
design  = "build/eco/design.json"

[files]
synth = "build/eco/iqe/1_synth/iqe.v"
def   = "build/eco/iqe/6_final/iqe.def"
gds   = "build/eco/iqe/7_gds/iqe.gds"

# ---------------------------------------------------------------- frozen layout
# The ECO starts from release 1.1's routed database. The patch removes the
# gates of the replaced cones, and the LEAF flip-flops join the clock tree.
[frozen]
start  = "build/iqe/6_final/iqe.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO patch removes the released gates that its new cones leave driving nothing (build/eco/iqe/5_patch/removed.rpt), and the 30 LEAF flip-flops are new sinks of the clock tree"
# except list: written by flow/scripts/eco_frozen_except.py, do not edit
except = [
  "u_decode.g_head*.leaf_q$_DFF_P_",
  "u_match.g_slot*.u_slot.leaf$_DFF_P_",
  "u_match.u_scan_ctrl.history_leaf*$_DFF_P_",
  "_30196_",
  "_30197_",
  "_30203_",
  "_30209_",
  "_30214_",
  "_30215_",
  "_30220_",
  "_30221_",
  "_30227_",
  "_30233_",
  "_30237_",
  "_30238_",
  "_30239_",
  "_30245_",
  "_30250_",
  "_30251_",
  "_30252_",
  "_30253_",
  "_30256_",
  "_30257_",
  "_30260_",
  "_30261_",
  "_30264_",
  "_30265_",
  "_30267_",
  "_30269_",
  "_30270_",
  "_30272_",
  "_30274_",
  "_30276_",
  "_30278_",
  "_30279_",
  "_30281_",
  "_30283_",
  "_30285_",
  "_30287_",
  "_30288_",
  "_30289_",
  "_30292_",
  "_30293_",
  "_30296_",
  "_30297_",
  "_30300_",
  "_30301_",
  "_30303_",
  "_30305_",
  "_30306_",
  "_30309_",
  "_30310_",
  "_30313_",
  "_30314_",
  "_30317_",
  "_30318_",
  "_30320_",
  "_30322_",
  "_30323_",
  "_30325_",
  "_30327_",
  "_30329_",
  "_30331_",
  "_30333_",
  "_30334_",
  "_30615_",
  "_30744_",
  "_30873_",
  "_31003_",
  "_49286_",
  "_49316_",
  "_49328_",
  "_49344_",
  "_49345_",
  "_49346_",
  "_49347_",
  "_49348_",
  "_49349_",
  "_49350_",
  "_49351_",
  "_49352_",
  "_49353_",
  "_49354_",
  "_49355_",
  "_49356_",
  "_49357_",
  "_49358_",
  "_49359_",
  "_49360_",
  "_49361_",
  "_49362_",
  "_49363_",
  "_49364_",
  "_49365_",
  "_49366_",
  "_49367_",
  "_49368_",
  "_49369_",
  "_49370_",
  "_49372_",
  "_49373_",
  "_49374_",
  "_49375_",
  "_49376_",
  "_49377_",
  "_49378_",
  "_49379_",
  "_49380_",
  "_49381_",
  "_49382_",
  "_49383_",
  "_49384_",
  "_49385_",
  "_49386_",
  "_49387_",
  "_49388_",
  "_49389_",
  "_49390_",
  "_49391_",
  "_49392_",
  "_49393_",
  "_49394_",
  "_49395_",
  "_49396_",
  "_49397_",
  "_49398_",
  "_49399_",
  "_49400_",
  "_49401_",
  "_49402_",
  "_49403_",
  "_49404_",
  "_49405_",
  "_49406_",
  "_49407_",
  "_49408_",
  "_49409_",
  "_49410_",
  "_49411_",
  "_49412_",
  "_49415_",
  "_49416_",
  "_49417_",
  "_49418_",
  "_49419_",
  "_49420_",
  "_49421_",
  "_49422_",
  "_49423_",
  "_49424_",
  "_49425_",
  "_49426_",
  "_49427_",
  "_49428_",
  "_49429_",
  "_49430_",
  "_49431_",
  "_49432_",
  "_49433_",
  "_49456_",
  "_49457_",
  "_49458_",
  "_49459_",
  "_49469_",
  "_49482_",
  "_49483_",
  "_49484_",
  "_49493_",
  "_49494_",
  "_49495_",
  "_49496_",
  "_49497_",
  "_49498_",
  "_49499_",
  "_49500_",
  "_49501_",
  "_49502_",
  "_49541_",
  "_49542_",
  "_49543_",
  "_49544_",
  "_49545_",
  "_49546_",
  "_49547_",
  "_49548_",
  "_49549_",
  "_49550_",
  "_49551_",
  "_49552_",
  "_49553_",
  "_49554_",
  "_49555_",
  "_49556_",
  "_49557_",
  "_49558_",
  "_49559_",
  "_49560_",
  "_49561_",
  "_49562_",
  "_49563_",
  "_49564_",
  "_49565_",
  "_49566_",
  "_49567_",
  "_49568_",
  "_49569_",
  "_49570_",
  "_49571_",
  "_49572_",
  "_49573_",
  "_49574_",
  "_49575_",
  "_49576_",
  "_49577_",
  "_49578_",
  "_49579_",
  "_49580_",
  "_49581_",
  "_49582_",
  "_49583_",
  "_49584_",
  "_49626_",
  "_49627_",
  "_49668_",
  "_49669_",
  "_49678_",
  "_49683_",
  "_49684_",
  "_49685_",
  "_49691_",
  "_49694_",
  "_49707_",
  "_49708_",
  "_49709_",
  "_49710_",
  "_49711_",
  "_49712_",
  "_49713_",
  "_49714_",
  "_49715_",
  "_49716_",
  "_49717_",
  "_49718_",
  "_49719_",
  "_49720_",
  "_49721_",
  "_49722_",
  "_49723_",
  "_49724_",
  "_49725_",
  "_49726_",
  "_49727_",
  "_49728_",
  "_49729_",
  "_49730_",
  "_49731_",
  "_49732_",
  "_49733_",
  "_49734_",
  "_49735_",
  "_49736_",
  "_49737_",
  "_49738_",
  "_49739_",
  "_49740_",
  "_49741_",
  "_49742_",
  "_49743_",
  "_49744_",
  "_49745_",
  "_49746_",
  "_49747_",
  "_49748_",
  "_49750_",
  "_49751_",
  "_49769_",
  "_49770_",
  "_49795_",
  "_49800_",
  "_49806_",
  "_49810_",
  "_49811_",
  "_49812_",
  "_49825_",
  "_49826_",
  "_49827_",
  "_49869_",
  "_49870_",
  "_49871_",
  "_49872_",
  "_49873_",
  "_49874_",
  "_49875_",
  "rebuffer1274",
  "rebuffer359",
  "rebuffer383",
  "rebuffer933",
  "rebuffer997",
  "remap1559",
  "remap1766",
  "remap2648",
  "remap2751",
  "remap2752",
]
# end of except list

# ---------------------------------------------------------------- ECO goals
# Twice the estimate of 368 cells that the ECO estimate gave before the
# patch ran (runs/eco-leaf.rst).
[[goal]]
figure = "cells_added"
max    = 736

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/iqe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqe_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan swaps flops for scan flops and placement stitches them; the RTL ties scan_out low"

# ---------------------------------------------------------------- clock crossings
# Both ring FIFOs (requests from ring_clk to clk, responses back) cross
# through two-flop iqe_sync_cell stages in the receiving domain. The resets
# are synchronous to their own clocks and cross only as the handshake
# flags below.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_request_fifo.read_gray", "u_ring_node.u_request_fifo.write_gray",
          "u_ring_node.u_response_fifo.read_gray", "u_ring_node.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, which change in one bit for each push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_request_fifo.read_request", "u_ring_node.u_request_fifo.read_acknowledge",
          "u_ring_node.u_request_fifo.write_request", "u_ring_node.u_request_fifo.write_acknowledge",
          "u_ring_node.u_response_fifo.read_request", "u_ring_node.u_response_fifo.read_acknowledge",
          "u_ring_node.u_response_fifo.write_request", "u_ring_node.u_response_fifo.write_acknowledge"]
reason = "reset-clearing handshake flags, each held until the other side has answered it"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_request_fifo.storage"]
to     = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_write"]
reason = "FIFO words, read only below the synchronized write pointer and not written again before the synchronized read pointer passes them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_response_fifo.storage"]
to     = ["u_ring_node.request_data", "u_ring_node.response_error"]
reason = "FIFO words, read only below the synchronized write pointer and not written again before the synchronized read pointer passes them"

# ---------------------------------------------------------------- constant and unread ports
# The AXI fields below carry fixed values by the interface specification
# (AXI4 master, section 2.2). Line reads are 64-byte aligned and completion
# writes 4-byte aligned, so the low address bits are constant too.
[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos",
          "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos",
          "axi_wlast"]
reason = "fixed AXI4 fields: two-beat INCR reads of 32 bytes, one-beat INCR writes of 4 bytes, normal non-secure data access, no lock or QoS"

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "command lines are read 64-byte aligned and completion words written 4-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "at most one completion write is outstanding, so its response needs no ID"

# ---------------------------------------------------------------- faults of the LEAF change
# Each patch applies to the patched copy under build/eco/src.
[[fault]]
name  = "leaf_ignored"
patch = "tests/faults/leaf_ignored.patch"
fails = "bench"

[[fault]]
name  = "leaf_on_inv_vmid"
patch = "tests/faults/leaf_on_inv_vmid.patch"
fails = "bench"

[[fault]]
name  = "leaf_out_of_window"
patch = "tests/faults/leaf_out_of_window.patch"
fails = "bench"

[[fault]]
name  = "leaf_cap_zero"
patch = "tests/faults/leaf_cap_zero.patch"
fails = "bench"
