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

# functional ports keep their budgets in scan shift
[[timing.port]]
name = "px_*"
modes = ["shift"]
input_ns = [0.05, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "olink_*"
modes = ["shift"]
input_ns = [0.05, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dlink_*"
modes = ["shift"]
input_ns = [0.05, 0.80]
output_ns = [0.0, 0.80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tb_*"
modes = ["shift"]
input_ns = [0.05, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "tdcr_tile"
lef = "build/stripe/tile-views/tdcr_tile.lef"
gds = "build/tile/6_final.gds"
lib = { slow = "build/stripe/tile-views/tdcr_tile_slow.lib", typical = "build/stripe/tile-views/tdcr_tile_typical.lib", fast = "build/stripe/tile-views/tdcr_tile_fast.lib" }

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
