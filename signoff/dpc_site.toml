include = "signoff/dpc_site.limits.toml"
design = "designs/dpc_site.json"

[files]
synth = "build/dpc_site/synth/dpc_site.v"
def = "build/dpc_site/final/dpc_site.def"
gds = "build/dpc_site/final/dpc_site.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpc_site_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_site_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# PORT BUDGETS, FUNCTIONAL MODE
# The top's budgets less its own share of wire and buffers: the fronthaul ports keep 1,150 ps outside the
# block plus 100 ps of the top's, the ring ports 5 ns plus 0.5 ns. The core_clk ports' budgets are the
# top's shares that the partition's constraints derive at 833.3 ps.
[[timing.port]]
name = ["fh_t*", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["ring_in*", "ring_out*", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["core_gate_en"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["sb_ready"]
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = ["core_site_en"]
modes = ["func"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.505]

[[timing.port]]
name = ["sb_*"]
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ce_*"]
modes = ["func"]
output_ns = [0.0, 0.63]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.495]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fh_tuser[19]", "fh_tuser[20]", "fh_tuser[21]", "fh_tuser[22]", "fh_tuser[23]"]
reason = "reserved bits of the fronthaul tags, which the interface note says are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_ring_node.u_core_reset.u_sync.stage", "u_ring_node.u_ring_core_reset.u_sync.stage"]
reason = "the core reset port, synchronized in core_clk and, for the ring side of the handshakes, in ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fh_rst_n"]
to = ["u_ingress.u_write.u_reset.u_sync.stage"]
reason = "the fronthaul reset port, synchronized in fh_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset.u_sync.stage"]
reason = "the ring reset port, synchronized in ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_ring_node.u_settings.ring_alive"]
reason = "the ring side's reset state; synchronized into core_clk it holds the core copies at their reset values"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write.write_restart", "u_ingress.u_write.write_enabled", "u_ring_node.fifo_restart", "u_ring_node.pass_enable", "u_ring_node.u_settings.acknowledge", "u_ring_node.u_settings.ask", "u_ring_node.u_settings.request", "u_ring_node.u_snapshot.acknowledge", "u_ring_node.u_snapshot.request"]
reason = "restart levels and handshake toggles, one bit each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_read.read_pointer", "u_ingress.u_write.write_pointer"]
gated_by = ["u_ingress.u_write.u_control.stage", "u_ring_node.rst_gated"]
reason = "Gray-coded FIFO pointers, each bit through two flops that the FIFO's restart clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write.error_count"]
reason = "Gray-coded count of dropped beats, each bit through two flops without reset, in the synchronizer that carries write_restart. The count steps by one between restarts and is cleared one fh_clk cycle after write_restart rises, so the core side sees the restart first and follows the count without pulses while the restart lasts"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_write.entry_tag", "u_ingress.u_write.entry_high", "u_ingress.u_write.entry_low", "u_ingress.u_write.entry_half"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_settings.held", "u_ring_node.u_snapshot.held"]
reason = "register sets held on one side while the toggle handshake crosses, loaded on the other side after the synchronized request"
