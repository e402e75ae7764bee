include = "signoff/vsa_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/vsa_top/1_synth.v"
odb = "build/vsa_top/6_final.odb"
gds = "build/vsa_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vsa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsa_top.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no traffic with scan_en at 0, but their first and last flops
# are functional registers, so the scan ports get half a clk period each way.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# The kit's model of the register file has other pins than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "vsa_tile"
lef = "build/vsa_tile/views/vsa_tile.lef"
gds = "build/vsa_tile/views/vsa_tile.gds"
lib = { slow = "build/vsa_tile/views/vsa_tile_ss.lib", typical = "build/vsa_tile/views/vsa_tile_tt.lib", fast = "build/vsa_tile/views/vsa_tile_ff.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset enters a two-flop reset synchronizer in the clk domain and another in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_req_reg"]
reason = "start request of the four-phase handshake, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.start_ack_reg"]
reason = "acknowledge of the four-phase handshake, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.state_gray*"]
reason = "core state, which steps one bit per clk cycle through idle, busy and done"

[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_*"]
reason = "configuration registers, which refuse writes while a start is pending and are captured through a clock gate that the synchronized request opens"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"


# COVERAGE
[[coverage.exclude]]
module = "vsa_config_cdc"
text = ["default: state_step = STATE_IDLE"]
reason = "state_gray has no reset, but its next value is always idle, busy or done, so the unused code can only be a power-up value, which no bench run sets"

[[coverage.exclude]]
module = "vsa_merge_build"
text = ["default: begin"]
reason = "the state register resets to B_IDLE and every arm assigns a named state, so the one unused code of the enumeration never occurs"

[[coverage.exclude]]
module = "vsa_select"
text = ["default: begin"]
reason = "the state register resets to S_IDLE and every arm assigns a named state, so the six unused codes of the enumeration never occur"

[[coverage.exclude]]
module = "vsa_probe_reduce"
text = ["column_sum[28] ?", "diag_sum[28] ?"]
reason = "a column or diagonal sum gets at most 64 contributions, each below 2^22 because a probe row with P = 1 has a row sum of at least 512, so the sum stays below 2^28 and never saturates"

[[coverage.exclude]]
module = "vsa_tile_div"
text = ["norm_count == 2'd2 ?"]
reason = "the top starts a query only while fewer than two started queries are still in the tiles, so a tile starts dividing its waiting query before the next running sum arrives. The tile's own coverage run, whose bench drives the tile alone, reaches this arm."
