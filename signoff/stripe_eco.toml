# Budgie-TDCR stripe sign-off, release 1.1 decoder ECO
include = ["signoff/stripe.limits.toml", "signoff/stripe_bumps.toml"]
# the released sources with the ECO's patches, from make eco-src
design = "build/eco/src/design.json"

[files]
synth = "build/eco/stripe/1_synth.v"
odb = "build/eco/stripe/6_final.odb"
gds = "build/eco/stripe/6_final.gds"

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

# tile 0's scan inputs after the stitch
[[inserted]]
hold = { "g_tile[0].u_tile/scan_in" = 0 }
stage = "layout"
reason = "The stitch feeds tile 0's scan inputs from the last spine flip-flop of each chain, where the RTL feeds them from the scan_in ports. The tile reads them only in scan shift. Its RTL leaves scan_in unread, and the tile's own rtl check proves its netlist equal to that RTL with scan_en and test_mode at 0, so their value changes nothing in functional mode. The scan shift simulation tests the chain order."

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.write_gray", "u_output_fifo.write_pointer[3]", "u_output_fifo.read_gray", "u_output_fifo.read_pointer[3]",
        "u_config_fifo.write_gray", "u_config_fifo.write_pointer[3]", "u_config_fifo.read_gray", "u_config_fifo.read_pointer[3]"]
reason = "Gray-coded pointers of both asynchronous FIFOs, one bit changing per step, each into a two-stage synchroniser of the reading or writing domain; the pointer's top bit equals its Gray code's, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.u_write_handshake.request", "u_output_fifo.u_write_handshake.acknowledge",
        "u_output_fifo.u_read_handshake.request", "u_output_fifo.u_read_handshake.acknowledge",
        "u_config_fifo.u_write_handshake.request", "u_config_fifo.u_write_handshake.acknowledge",
        "u_config_fifo.u_read_handshake.request", "u_config_fifo.u_read_handshake.acknowledge"]
reason = "request and acknowledge of the two-way FIFO reset handshake, each held until the other side answers through its own two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.g_word[*].stored", "u_config_fifo.g_word[*].stored"]
reason = "FIFO words, written before the write pointer moves and read only once that pointer has passed the reading side's synchroniser, so each word is stable for two reading cycles when it is loaded"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset port, synchronised in the core domain before its register tree"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.u_sync.stage"]
modes = ["func"]
reason = "asynchronous link reset port, synchronised in the link domain before its register tree"

# clock gates held open by test_mode and by scan_en, as an extra bench because
# design.json already lists the twelve runs that a bench may have
[[extra_bench]]
top = "stripe_tb"
files = ["build/eco/src/tb/stripe_tb.sv", "build/eco/src/tb/clock_gate_monitor.sv"]
plusargs = ["+test=scan_gate"]

# The release 1.0.1 decoder in the patched copy must fail the 1.1 bench,
# whose test=config run holds the cases of the new rule.
[[fault]]
name = "decoder_of_release_101"
build = "make eco-src && cp rtl/tdcr_cfg_decoder.sv build/eco/src/rtl/tdcr_cfg_decoder.sv"
fails = "bench"

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
