include = "signoff/cre_slice.limits.toml"
design = "designs/cre_slice.json"

[files]
synth = "build/cre_slice/1_synth.v"
odb = "build/cre_slice/6_final.odb"
gds = "build/cre_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/cre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cre_slice.shift.sdc"]

# The top registers both sides of every slice port, so each side has half the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the bench runs the slice inside the whole top, which holds the table macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop reset synchronizer"
