# The except list of [frozen] is written by the ECO stage (make eco-cre_top): every register behind a
# replaced cell, whose logic cone the replacement changes.
include = ["signoff/cre_top_eco.limits.toml", "build/eco/cre_top/frozen_except.toml"]
design = "design.json"

[files]
synth = "build/cre_top/1_synth.v"
odb = "build/eco/cre_top/6_final.odb"
gds = "build/eco/cre_top/6_final.gds"

# The kit update's pitch walk is in the extraction rules written from the installed ones
# (make eco-kit); the kit has one rule set, so every corner takes the same file.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit/rcx_patterns.rules"

# Floorplan, pins, the clock tree and the logic stay as the signed-off top has them. The
# replacements are logically equal to the banned cells, which the equivalence check proves.
[frozen]
start = "build/cre_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the kit update bans AOI and OAI cells of five or more inputs, full adders and majority cells; each is replaced by allowed cells named kit_update_*, which changes the logic cone of every register behind it"

[[mode]]
name = "func"
sdc = ["flow/sdc/cre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cre_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the post-ECO slice, whose own run is signoff/cre_slice_eco.toml
[[macro]]
name = "cre_slice"
lef = "build/eco/cre_slice/views/cre_slice.lef"
gds = "build/eco/cre_slice/6_final.gds"
lib = { slow = "build/eco/cre_slice/views/cre_slice_SS.lib", typical = "build/eco/cre_slice/views/cre_slice_TT.lib", fast = "build/eco/cre_slice/views/cre_slice_FF.lib" }
report = "build/signoff/cre_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the flow after synthesis, and the RTL ties scan_out low"

# Result header bits [7:3] of each link's header are zero by the header format (interface,
# Result header), so the top drives them from a constant.
[[allow]]
what = "constant_output"
names = ["result_header[3]", "result_header[4]", "result_header[5]", "result_header[6]", "result_header[7]", "result_header[35]", "result_header[36]", "result_header[37]", "result_header[38]", "result_header[39]", "result_header[67]", "result_header[68]", "result_header[69]", "result_header[70]", "result_header[71]", "result_header[99]", "result_header[100]", "result_header[101]", "result_header[102]", "result_header[103]"]
reason = "result header format: bits [7:3] of each link's 32-bit header are zero"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where top chain 3 passes from the APB flops to the core flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers"

# The names are the netlist's: synthesis keeps the register names of the bridge (u_apb_bridge)
# and the configuration block (u_config) without their instance prefix.
[[crossing]]
scheme = "synchroniser"
from = ["req"]
reason = "APB request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["ack", "core_ready"]
reason = "core acknowledge of the four-phase handshake and the core ready flag"

[[crossing]]
scheme = "qualified"
from = ["hold_address*", "hold_wdata*", "hold_write*"]
reason = "address, write data and direction held from the request until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["response_data*", "response_error*"]
reason = "read data and error held from the acknowledge until the request falls"

# Feed points on every M9 strap, as the bumps above the block: in rows about 40 um apart, each
# row on the net's own M8 strap nearest to a row centred on the die, so that each point stands on
# its net's M8-M9 via array. The sources are written from the floorplan by
# flow/scripts/power_sources.tcl (make power-sources), which generated the lists below.
[power]
sources.VDD = [
["M9", 8.08, 8.08], ["M9", 48.08, 8.08], ["M9", 88.08, 8.08], ["M9", 128.08, 8.08], ["M9", 168.08, 8.08], ["M9", 208.08, 8.08], ["M9", 248.08, 8.08], ["M9", 288.08, 8.08], ["M9", 328.08, 8.08], ["M9", 368.08, 8.08], ["M9", 408.08, 8.08],
["M9", 8.08, 48.08], ["M9", 48.08, 48.08], ["M9", 88.08, 48.08], ["M9", 128.08, 48.08], ["M9", 168.08, 48.08], ["M9", 208.08, 48.08], ["M9", 248.08, 48.08], ["M9", 288.08, 48.08], ["M9", 328.08, 48.08], ["M9", 368.08, 48.08], ["M9", 408.08, 48.08],
["M9", 8.08, 88.08], ["M9", 48.08, 88.08], ["M9", 88.08, 88.08], ["M9", 128.08, 88.08], ["M9", 168.08, 88.08], ["M9", 208.08, 88.08], ["M9", 248.08, 88.08], ["M9", 288.08, 88.08], ["M9", 328.08, 88.08], ["M9", 368.08, 88.08], ["M9", 408.08, 88.08],
["M9", 8.08, 128.08], ["M9", 48.08, 128.08], ["M9", 88.08, 128.08], ["M9", 128.08, 128.08], ["M9", 168.08, 128.08], ["M9", 208.08, 128.08], ["M9", 248.08, 128.08], ["M9", 288.08, 128.08], ["M9", 328.08, 128.08], ["M9", 368.08, 128.08], ["M9", 408.08, 128.08],
["M9", 8.08, 168.08], ["M9", 48.08, 168.08], ["M9", 88.08, 168.08], ["M9", 128.08, 168.08], ["M9", 168.08, 168.08], ["M9", 208.08, 168.08], ["M9", 248.08, 168.08], ["M9", 288.08, 168.08], ["M9", 328.08, 168.08], ["M9", 368.08, 168.08], ["M9", 408.08, 168.08],
["M9", 8.08, 208.08], ["M9", 48.08, 208.08], ["M9", 88.08, 208.08], ["M9", 128.08, 208.08], ["M9", 168.08, 208.08], ["M9", 208.08, 208.08], ["M9", 248.08, 208.08], ["M9", 288.08, 208.08], ["M9", 328.08, 208.08], ["M9", 368.08, 208.08], ["M9", 408.08, 208.08],
["M9", 8.08, 248.08], ["M9", 48.08, 248.08], ["M9", 88.08, 248.08], ["M9", 128.08, 248.08], ["M9", 168.08, 248.08], ["M9", 208.08, 248.08], ["M9", 248.08, 248.08], ["M9", 288.08, 248.08], ["M9", 328.08, 248.08], ["M9", 368.08, 248.08], ["M9", 408.08, 248.08],
["M9", 8.08, 288.08], ["M9", 48.08, 288.08], ["M9", 88.08, 288.08], ["M9", 128.08, 288.08], ["M9", 168.08, 288.08], ["M9", 208.08, 288.08], ["M9", 248.08, 288.08], ["M9", 288.08, 288.08], ["M9", 328.08, 288.08], ["M9", 368.08, 288.08], ["M9", 408.08, 288.08],
]
sources.VSS = [
["M9", 6.08, 6.08], ["M9", 46.08, 6.08], ["M9", 86.08, 6.08], ["M9", 126.08, 6.08], ["M9", 166.08, 6.08], ["M9", 206.08, 6.08], ["M9", 246.08, 6.08], ["M9", 286.08, 6.08], ["M9", 326.08, 6.08], ["M9", 366.08, 6.08], ["M9", 406.08, 6.08],
["M9", 6.08, 46.08], ["M9", 46.08, 46.08], ["M9", 86.08, 46.08], ["M9", 126.08, 46.08], ["M9", 166.08, 46.08], ["M9", 206.08, 46.08], ["M9", 246.08, 46.08], ["M9", 286.08, 46.08], ["M9", 326.08, 46.08], ["M9", 366.08, 46.08], ["M9", 406.08, 46.08],
["M9", 6.08, 86.08], ["M9", 46.08, 86.08], ["M9", 86.08, 86.08], ["M9", 126.08, 86.08], ["M9", 166.08, 86.08], ["M9", 206.08, 86.08], ["M9", 246.08, 86.08], ["M9", 286.08, 86.08], ["M9", 326.08, 86.08], ["M9", 366.08, 86.08], ["M9", 406.08, 86.08],
["M9", 6.08, 126.08], ["M9", 46.08, 126.08], ["M9", 86.08, 126.08], ["M9", 126.08, 126.08], ["M9", 166.08, 126.08], ["M9", 206.08, 126.08], ["M9", 246.08, 126.08], ["M9", 286.08, 126.08], ["M9", 326.08, 126.08], ["M9", 366.08, 126.08], ["M9", 406.08, 126.08],
["M9", 6.08, 166.08], ["M9", 46.08, 166.08], ["M9", 86.08, 166.08], ["M9", 126.08, 166.08], ["M9", 166.08, 166.08], ["M9", 206.08, 166.08], ["M9", 246.08, 166.08], ["M9", 286.08, 166.08], ["M9", 326.08, 166.08], ["M9", 366.08, 166.08], ["M9", 406.08, 166.08],
["M9", 6.08, 206.08], ["M9", 46.08, 206.08], ["M9", 86.08, 206.08], ["M9", 126.08, 206.08], ["M9", 166.08, 206.08], ["M9", 206.08, 206.08], ["M9", 246.08, 206.08], ["M9", 286.08, 206.08], ["M9", 326.08, 206.08], ["M9", 366.08, 206.08], ["M9", 406.08, 206.08],
["M9", 6.08, 246.08], ["M9", 46.08, 246.08], ["M9", 86.08, 246.08], ["M9", 126.08, 246.08], ["M9", 166.08, 246.08], ["M9", 206.08, 246.08], ["M9", 246.08, 246.08], ["M9", 286.08, 246.08], ["M9", 326.08, 246.08], ["M9", 366.08, 246.08], ["M9", 406.08, 246.08],
["M9", 6.08, 286.08], ["M9", 46.08, 286.08], ["M9", 86.08, 286.08], ["M9", 126.08, 286.08], ["M9", 166.08, 286.08], ["M9", 206.08, 286.08], ["M9", 246.08, 286.08], ["M9", 286.08, 286.08], ["M9", 326.08, 286.08], ["M9", 366.08, 286.08], ["M9", 406.08, 286.08],
]

# The functional mode budgets of the scan, clock and reset pins, which the specification gives
# for the shift mode only: the scan pins, which carry nothing that functional operation uses,
# get a nominal 200 ps outside the block, and the clock and reset pins get the same driver as
# every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
