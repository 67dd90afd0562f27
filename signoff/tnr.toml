include = ["signoff/tnr.limits.toml", "signoff/power_sources.toml"]
name = "tnr"
patience = 4
design = "design.json"

[files]
synth = "build/tnr/1_synth.v"
odb = "build/tnr/6_final.odb"
gds = "build/tnr/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the power grid and stitched into eight chains after global placement. The RTL ties scan_out low."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot"]
reason = "Every read is a 16-beat INCR burst of 16-byte beats, and every write an INCR burst of 16-byte beats; lock, cache and protection are fixed (Awash-TNR interface, AXI4 master port). Only the write length varies."

[[allow]]
what = "unread_input"
names = ["mv_data[3]", "mv_data[28]", "mv_data[29]", "mv_data[30]", "mv_data[31]", "reg_addr[0]", "reg_addr[1]"]
reason = "Descriptor bits 3 and 31:28 are reserved (Awash-TNR interface, Descriptors), and registers are 32-bit words whose byte address has bits 1:0 ignored (Awash-TNR interface, Registers)."

# CROSSINGS
# The schemes of the block specification, Clocks, Crossings and Resets.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fab_rst_n", "reg_rst_n"]
reason = "Each reset port is asserted asynchronously and reaches only the asynchronous clear of its own two-flop reset synchronizer, which releases it on its own clock."

[[crossing]]
scheme = "synchroniser"
from = ["core_release", "u_core_reset.stable", "u_fab_reset.stable", "u_axi_bridge.u_ar_fifo.wr_*", "u_axi_bridge.u_ar_fifo.rd_*", "u_axi_bridge.u_aw_fifo.wr_*", "u_axi_bridge.u_aw_fifo.rd_*", "u_axi_bridge.u_w_fifo.wr_*", "u_axi_bridge.u_w_fifo.rd_*", "u_axi_bridge.u_r_fifo.wr_*", "u_axi_bridge.u_r_fifo.rd_*", "u_axi_bridge.u_b_fifo.wr_*", "u_axi_bridge.u_b_fifo.rd_*", "u_axi_bridge.fab_quiet", "u_reg_port.request", "u_ring_control.reg_ack_core"]
gated_by = ["core_release", "u_core_reset.stable", "u_fab_reset.stable", "u_reg_reset.stable", "u_reg_reset_at_core.stable", "u_axi_bridge.core_in_reset", "u_axi_bridge.fab_in_reset", "u_axi_bridge.draining", "u_axi_bridge.fab_reset_at_core"]
reason = "The core reset (core_release and the core reset synchronizer) into the bridge's fab_clk level synchronizer, and the fab reset synchronizer into the core_clk ones of the bridge and of the core hold. Gray pointers of the five AXI channel FIFOs (synthesis merges each pointer's top bit with the binary count's and either name may stay, so the pointers go by wr_* and rd_*, which also take the write-side ready flop that crosses nothing), fab_quiet, the register request and the ring-control acknowledge, each into a two-flop synchronizer. Each FIFO pointer synchronizer is cleared synchronously by its own side's reset, registered one edge late, or by the other side's reset level. The others are cleared by the synchronized reset of their own domain or by the core release. The register request synchronizer is cleared by the register reset alone, through its own reset synchronizer on core_clk."

[[crossing]]
scheme = "qualified"
from = ["u_axi_bridge.u_ar_fifo.storage", "u_axi_bridge.u_aw_fifo.storage", "u_axi_bridge.u_w_fifo.storage", "u_axi_bridge.u_r_fifo.storage", "u_axi_bridge.u_b_fifo.storage", "u_reg_port.address", "u_reg_port.write", "u_reg_port.write_data", "u_ring_control.reg_rdata"]
reason = "FIFO words are read only below the synchronized write pointer; the held register address, write flag and write data are read by ring control only after the synchronized request, and the read data is taken by the register port only at the synchronized acknowledge."

# POWER
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
