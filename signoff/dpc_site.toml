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
