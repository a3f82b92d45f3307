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
# block plus 100 ps of the top's, the ring ports 5 ns plus 0.5 ns. The south ports leave the top its
# halfway register stage to the centre.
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
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["sb_ready"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["core_site_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["sb_*", "ce_*", "st_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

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
