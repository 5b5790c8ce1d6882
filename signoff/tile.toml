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

# Partition budgets at the tile pins, derived in the specification.
# pixel inputs: the stripe's 350 ps plus the band buffer
[[timing.port]]
name = "px_*"
input_ns = [0.06, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# inputs from the last register of the stripe's pipelines and relay stations
[[timing.port]]
name = "tb_*"
input_ns = [0.025, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.025, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
input_ns = [0.025, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ev_ready"
input_ns = [0.025, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# event outputs to the first relay station
[[timing.port]]
name = "ev_*"
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan access in shift, from the stripe's spine chain registers
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.025, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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
