include = "signoff/dpc_top.limits.toml"
design = "design.json"

# The workload carries a whole slot of the full carrier, and the gate-level runs of the flat netlist take
# several minutes each.
patience = 2

[files]
synth = "build/dpc_top/synth/dpc_top.v"
def = "build/dpc_top/final/dpc_top.def"
gds = "build/dpc_top/final/dpc_top.gds"

# POWER
# The bench's workload run combines a short slot, to stay within the mutants check's CPU time. Power
# takes its activity from the same run with a whole slot, as releases 1.2 and 1.3 did, so that it compares.
[power]
workload = "test=workload,seed=1,verilator+quiet +full_slot"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpc_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "dpc_site"
lef = "build/dpc_site/views/dpc_site.lef"
gds = "build/dpc_site/final/dpc_site.gds"
lib = { slow = "build/dpc_site/views/dpc_site_slow.lib", typical = "build/dpc_site/views/dpc_site_typical.lib", fast = "build/dpc_site/views/dpc_site_fast.lib" }
report = "build/signoff/dpc_site/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
# The partitions' own crossings lie inside their layouts and are judged at their level.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_ring_master.u_core_reset.u_sync.stage", "u_ring_master.u_ring_core_reset.u_sync.stage"]
reason = "the core reset port, synchronized in core_clk and, for the ring side of the handshakes, in ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_master.u_ring_reset.u_sync.stage"]
reason = "the ring reset port, synchronized in ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_ring_master.u_settings.ring_alive"]
reason = "the ring side's reset state; synchronized into core_clk it holds the core copies at their reset values"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_settings.acknowledge", "u_ring_master.u_settings.ask", "u_ring_master.u_settings.request", "u_ring_master.u_snapshot.acknowledge", "u_ring_master.u_snapshot.request"]
reason = "handshake toggles, one bit each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_settings.held", "u_ring_master.u_snapshot.held"]
reason = "register sets held on one side while the toggle handshake crosses, loaded on the other side after the synchronized request"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n", "fh_rst_n*"]
to = ["u_site*.core_rst_n", "u_site*.ring_rst_n", "u_site*.fh_rst_n"]
reason = "the reset ports go straight to each partition's reset pins, and the partition synchronizes each in its own domain; its sign-off judges those synchronizers"
