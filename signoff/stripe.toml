# Budgie-TDCR stripe sign-off
include = "signoff/stripe.limits.toml"
design = "design.json"

[files]
synth = "build/stripe/1_synth.v"
odb = "build/stripe/6_final.odb"
gds = "build/stripe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stripe_shift.sdc"]

[[macro]]
name = "tdcr_tile"
lef = "build/tile/views/tdcr_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/tile/views/tdcr_tile_slow.lib", typical = "build/tile/views/tdcr_tile_typical.lib", fast = "build/tile/views/tdcr_tile_fast.lib" }

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after global placement; chains 0 to 7 continue through the tiles"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
