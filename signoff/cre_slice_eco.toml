# The except list of [frozen] is written by the ECO stage (make eco-cre_slice): every register behind a
# replaced cell, whose logic cone the replacement changes.
include = ["signoff/cre_slice_eco.limits.toml", "build/eco/cre_slice/frozen_except.toml"]
design = "designs/cre_slice.json"

[files]
synth = "build/cre_slice/1_synth.v"
odb = "build/eco/cre_slice/6_final.odb"
gds = "build/eco/cre_slice/6_final.gds"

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

# Floorplan, pins, the clock tree and the logic stay as the signed-off slice has them. The
# replacements are logically equal to the banned cells, which the equivalence check proves.
[frozen]
start = "build/cre_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the kit update bans AOI and OAI cells of five or more inputs, full adders and majority cells; each is replaced by allowed cells named kit_update_*, which changes the logic cone of every register behind it"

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

# Result header bits [7:3] are 0 by the header format, and the slice field [23:22] is left 0
# by the slice and filled in by the top, so the hardened slice drives them from ties.
[[allow]]
what = "constant_output"
names = ["out_header[3]", "out_header[4]", "out_header[5]", "out_header[6]", "out_header[7]", "out_header[22]", "out_header[23]"]
reason = "result header format: bits [7:3] are zero, and the top fills in the slice field"

# The slice counts beats itself, and tag bits [31:30] are zero on every beat.
[[allow]]
what = "unread_input"
names = ["in_tag[0]", "in_tag[1]", "in_tag[30]", "in_tag[31]"]
reason = "crossbar tag format: the beat number is kept by the slice's own beat counter and bits [31:30] are always zero"
