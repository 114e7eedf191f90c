include = "signoff/tumbes_txs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tumbes_txs.v"
def = "build/final/tumbes_txs.def"
gds = "build/final/tumbes_txs.gds"

[[mode]]
name = "func"
sdc = ["constraints/tumbes_txs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tumbes_txs_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; until then the RTL ties scan_out low and leaves scan_in unread"

# resets
[[crossing]]
scheme = "reset"
from = ["sched_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each asynchronous reset pin feeds only its own three-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["sched_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are chain elements fed through their scan inputs, and the tester holds both resets released"

# memories, with our own models in place of the kit's
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# The supply feed points (power.sources on M9, a 40 um bump pattern for each net) come with the power grid.
