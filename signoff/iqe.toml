# ============================================================================
# iqe.toml
# Sign-off configuration of the iqe block
# ============================================================================

include = "signoff/iqe.limits.toml"
design  = "design.json"

[files]
synth = "build/iqe/1_synth/iqe.v"
def   = "build/iqe/6_final/iqe.def"
gds   = "build/iqe/7_gds/iqe.gds"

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
# Each patch applies to rtl/ and breaks one part of the LEAF change of
# release 1.2. Three of them fail the bench's leaf run alone; a clear
# LEAF_CAP fails every run at the model's first STATUS read.
[[fault]]
name  = "leaf_ignored"
patch = "tests/faults/leaf_ignored.patch"
fails = "bench:run/test=leaf,seed=12"

[[fault]]
name  = "leaf_on_inv_vmid"
patch = "tests/faults/leaf_on_inv_vmid.patch"
fails = "bench:run/test=leaf,seed=12"

[[fault]]
name  = "leaf_out_of_window"
patch = "tests/faults/leaf_out_of_window.patch"
fails = "bench:run/test=leaf,seed=12"

[[fault]]
name  = "leaf_cap_zero"
patch = "tests/faults/leaf_cap_zero.patch"
fails = "bench"

# ---------------------------------------------------------------- error code in reset
# The reset of the queue's error code taken out of the register block. Only
# a QCTRL read after a core reset that finds a queue stopped shows it, which
# the errors run's last test makes.
[[fault]]
name  = "error_code_kept_in_reset"
patch = "tests/faults/error_code_kept_in_reset.patch"
fails = "bench:run/test=errors,seed=6"
