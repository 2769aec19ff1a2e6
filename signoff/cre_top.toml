include = "signoff/cre_top.limits.toml"
design = "design.json"

[files]
synth = "build/cre_top/1_synth.v"
odb = "build/cre_top/6_final.odb"
gds = "build/cre_top/6_final.gds"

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

[[macro]]
name = "cre_slice"
lef = "build/cre_slice/views/cre_slice.lef"
gds = "build/cre_slice/6_final.gds"
lib = { slow = "build/cre_slice/views/cre_slice_SS.lib", typical = "build/cre_slice/views/cre_slice_TT.lib", fast = "build/cre_slice/views/cre_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added by the flow after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where top chain 3 passes from the APB flops to the core flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, released through the two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req*"]
reason = "APB request level of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack*", "core_ready*"]
reason = "core acknowledge of the four-phase handshake and the core ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_*"]
reason = "address, write data and direction held from the request until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.response_*"]
reason = "read data and error held from the acknowledge until the request falls"

# Feed points on the M9 straps at a 40 um pitch, as the bumps above the block.
[power]
sources.VDD = [
  ["M9", 8.08, 25.0], ["M9", 48.08, 25.0], ["M9", 88.08, 25.0], ["M9", 128.08, 25.0], ["M9", 168.08, 25.0], ["M9", 208.08, 25.0], ["M9", 248.08, 25.0], ["M9", 288.08, 25.0], ["M9", 328.08, 25.0], ["M9", 368.08, 25.0],
  ["M9", 8.08, 65.0], ["M9", 48.08, 65.0], ["M9", 88.08, 65.0], ["M9", 128.08, 65.0], ["M9", 168.08, 65.0], ["M9", 208.08, 65.0], ["M9", 248.08, 65.0], ["M9", 288.08, 65.0], ["M9", 328.08, 65.0], ["M9", 368.08, 65.0],
  ["M9", 8.08, 105.0], ["M9", 48.08, 105.0], ["M9", 88.08, 105.0], ["M9", 128.08, 105.0], ["M9", 168.08, 105.0], ["M9", 208.08, 105.0], ["M9", 248.08, 105.0], ["M9", 288.08, 105.0], ["M9", 328.08, 105.0], ["M9", 368.08, 105.0],
  ["M9", 8.08, 145.0], ["M9", 48.08, 145.0], ["M9", 88.08, 145.0], ["M9", 128.08, 145.0], ["M9", 168.08, 145.0], ["M9", 208.08, 145.0], ["M9", 248.08, 145.0], ["M9", 288.08, 145.0], ["M9", 328.08, 145.0], ["M9", 368.08, 145.0],
  ["M9", 8.08, 185.0], ["M9", 48.08, 185.0], ["M9", 88.08, 185.0], ["M9", 128.08, 185.0], ["M9", 168.08, 185.0], ["M9", 208.08, 185.0], ["M9", 248.08, 185.0], ["M9", 288.08, 185.0], ["M9", 328.08, 185.0], ["M9", 368.08, 185.0],
  ["M9", 8.08, 225.0], ["M9", 48.08, 225.0], ["M9", 88.08, 225.0], ["M9", 128.08, 225.0], ["M9", 168.08, 225.0], ["M9", 208.08, 225.0], ["M9", 248.08, 225.0], ["M9", 288.08, 225.0], ["M9", 328.08, 225.0], ["M9", 368.08, 225.0],
  ["M9", 8.08, 265.0], ["M9", 48.08, 265.0], ["M9", 88.08, 265.0], ["M9", 128.08, 265.0], ["M9", 168.08, 265.0], ["M9", 208.08, 265.0], ["M9", 248.08, 265.0], ["M9", 288.08, 265.0], ["M9", 328.08, 265.0], ["M9", 368.08, 265.0],
]
sources.VSS = [
  ["M9", 6.08, 25.0], ["M9", 46.08, 25.0], ["M9", 86.08, 25.0], ["M9", 126.08, 25.0], ["M9", 166.08, 25.0], ["M9", 206.08, 25.0], ["M9", 246.08, 25.0], ["M9", 286.08, 25.0], ["M9", 326.08, 25.0], ["M9", 366.08, 25.0],
  ["M9", 6.08, 65.0], ["M9", 46.08, 65.0], ["M9", 86.08, 65.0], ["M9", 126.08, 65.0], ["M9", 166.08, 65.0], ["M9", 206.08, 65.0], ["M9", 246.08, 65.0], ["M9", 286.08, 65.0], ["M9", 326.08, 65.0], ["M9", 366.08, 65.0],
  ["M9", 6.08, 105.0], ["M9", 46.08, 105.0], ["M9", 86.08, 105.0], ["M9", 126.08, 105.0], ["M9", 166.08, 105.0], ["M9", 206.08, 105.0], ["M9", 246.08, 105.0], ["M9", 286.08, 105.0], ["M9", 326.08, 105.0], ["M9", 366.08, 105.0],
  ["M9", 6.08, 145.0], ["M9", 46.08, 145.0], ["M9", 86.08, 145.0], ["M9", 126.08, 145.0], ["M9", 166.08, 145.0], ["M9", 206.08, 145.0], ["M9", 246.08, 145.0], ["M9", 286.08, 145.0], ["M9", 326.08, 145.0], ["M9", 366.08, 145.0],
  ["M9", 6.08, 185.0], ["M9", 46.08, 185.0], ["M9", 86.08, 185.0], ["M9", 126.08, 185.0], ["M9", 166.08, 185.0], ["M9", 206.08, 185.0], ["M9", 246.08, 185.0], ["M9", 286.08, 185.0], ["M9", 326.08, 185.0], ["M9", 366.08, 185.0],
  ["M9", 6.08, 225.0], ["M9", 46.08, 225.0], ["M9", 86.08, 225.0], ["M9", 126.08, 225.0], ["M9", 166.08, 225.0], ["M9", 206.08, 225.0], ["M9", 246.08, 225.0], ["M9", 286.08, 225.0], ["M9", 326.08, 225.0], ["M9", 366.08, 225.0],
  ["M9", 6.08, 265.0], ["M9", 46.08, 265.0], ["M9", 86.08, 265.0], ["M9", 126.08, 265.0], ["M9", 166.08, 265.0], ["M9", 206.08, 265.0], ["M9", 246.08, 265.0], ["M9", 286.08, 265.0], ["M9", 326.08, 265.0], ["M9", 366.08, 265.0],
]

# The functional mode budgets of the scan, clock and reset pins, which the specification gives
# for the shift mode only: scan data and the slices' chains get half the period, like the
# partition ports, and the clock and reset pins get the same driver as every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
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
