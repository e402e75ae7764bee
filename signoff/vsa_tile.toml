include = "signoff/vsa_tile.limits.toml"
design = "designs/vsa_tile.json"

[files]
synth = "build/vsa_tile/1_synth.v"
odb = "build/vsa_tile/6_final.odb"
gds = "build/vsa_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vsa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsa_tile.sdc"]

# MACROS
# The tile holds no SRAM. These models serve the top's RTL, which the bench
# around the tile simulates.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# PORT BUDGETS
# The chain hop is one cycle from a chain_out register through the channel and the next tile's
# adder. 0.911 ns after uncertainty is split as 0.191 ns out of the register, 0.120 ns of channel
# and clock offset between tiles, and 0.600 ns from the chain_in pin through the adder.
[[timing.port]]
name = "chain_in_*"
modes = ["func"]
input_ns = [0.0, 0.311]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "chain_out_*"
modes = ["func"]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# Five inputs feed a clock gate's enable directly, whose clock is early, and get 0.550 ns.
[[timing.port]]
name = "opnd_held_load"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "opnd_held_swap"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "opnd_stream_valid"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "pv_valid"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# OWN BENCH
# The tile's unit bench drives the ports in ways the top never does (a load
# and a swap in one cycle, chain_in off its cycle) and checks chain_out_valid.
[[extra_bench]]
top = "vsa_tile_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.v", "tests/tile/vsa_tile_tb.sv"]
timescale = "1ps/1ps"
plusargs = ["+test=chain +seed=1", "+test=accumulate +seed=1", "+test=accumulate +seed=2", "+test=ties +seed=1",
            "+test=backpressure +seed=1", "+test=reset +seed=1", "+test=reset +seed=2"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# FAULTS
[[fault]]
name = "chain_pin_shifted"
build = "DATABASE=build/vsa_tile/3_place.odb OUTPUT=build/vsa_tile/3_place.odb openroad -no_init -exit tests/cases/floorplan/shift_chain_pin.tcl"
command = "make check-floorplan-tile"
says = "MISSED  chain_in and chain_out matched"
needs = ["build/vsa_tile/3_place.odb"]
