# Budgie-TDCR tile sign-off
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after global placement"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
