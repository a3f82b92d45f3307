include = "signoff/dpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/dpc_top/synth/dpc_top.v"
def = "build/dpc_top/final/dpc_top.def"
gds = "build/dpc_top/final/dpc_top.gds"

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

# PORT BUDGETS OF THE SCAN PORTS, FUNCTIONAL MODE
# In the functional mode scan_en holds every chain in capture, so scan_in carries nothing that is timed and
# scan_out only repeats a register. The constraints give them no outside delay there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
