include = "signoff/tumbes_txs.limits.toml"
design = "design.json"
# The RTL check reads the 110,000-cell netlist, which took longer than its 15 minutes.
patience = 6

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

[[allow]]
what = "unread_input"
names = ["pay_tkeep", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]",
    "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]",
    "crd_data[24]", "crd_data[25]", "crd_data[26]", "crd_data[27]", "crd_data[28]", "crd_data[29]", "crd_data[30]", "crd_data[31]"]
reason = "reserved bits of the command and credit words, and pay_tkeep, which the block ignores because every payload beat is full until the command's length ends (interface, Packets and Payload)"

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

# Supply feed points: a flip-chip bump array of 40 um pitch for each net, VSS offset from VDD by 20 um in
# x and y and the array centred on the die, each bump on the nearest M9 strap of its net. Written by
# flow/ir.tcl (make ir) into build/ir/power_sources.toml, and copied here.
[power]
sources.VDD = [
    ["M9", 8.160, 7.160], ["M9", 40.160, 7.160], ["M9", 80.160, 7.160], ["M9", 120.160, 7.160], ["M9", 160.160, 7.160],
    ["M9", 200.160, 7.160], ["M9", 240.160, 7.160], ["M9", 280.160, 7.160], ["M9", 320.160, 7.160], ["M9", 360.160, 7.160],
    ["M9", 8.160, 47.160], ["M9", 40.160, 47.160], ["M9", 80.160, 47.160], ["M9", 120.160, 47.160], ["M9", 160.160, 47.160],
    ["M9", 200.160, 47.160], ["M9", 240.160, 47.160], ["M9", 280.160, 47.160], ["M9", 320.160, 47.160], ["M9", 360.160, 47.160],
    ["M9", 8.160, 87.160], ["M9", 40.160, 87.160], ["M9", 80.160, 87.160], ["M9", 120.160, 87.160], ["M9", 160.160, 87.160],
    ["M9", 200.160, 87.160], ["M9", 240.160, 87.160], ["M9", 280.160, 87.160], ["M9", 320.160, 87.160], ["M9", 360.160, 87.160],
    ["M9", 8.160, 127.160], ["M9", 40.160, 127.160], ["M9", 80.160, 127.160], ["M9", 120.160, 127.160], ["M9", 160.160, 127.160],
    ["M9", 200.160, 127.160], ["M9", 240.160, 127.160], ["M9", 280.160, 127.160], ["M9", 320.160, 127.160], ["M9", 360.160, 127.160],
    ["M9", 8.160, 167.160], ["M9", 40.160, 167.160], ["M9", 80.160, 167.160], ["M9", 120.160, 167.160], ["M9", 160.160, 167.160],
    ["M9", 200.160, 167.160], ["M9", 240.160, 167.160], ["M9", 280.160, 167.160], ["M9", 320.160, 167.160], ["M9", 360.160, 167.160],
    ["M9", 8.160, 207.160], ["M9", 40.160, 207.160], ["M9", 80.160, 207.160], ["M9", 120.160, 207.160], ["M9", 160.160, 207.160],
    ["M9", 200.160, 207.160], ["M9", 240.160, 207.160], ["M9", 280.160, 207.160], ["M9", 320.160, 207.160], ["M9", 360.160, 207.160],
    ["M9", 8.160, 247.160], ["M9", 40.160, 247.160], ["M9", 80.160, 247.160], ["M9", 120.160, 247.160], ["M9", 160.160, 247.160],
    ["M9", 200.160, 247.160], ["M9", 240.160, 247.160], ["M9", 280.160, 247.160], ["M9", 320.160, 247.160], ["M9", 360.160, 247.160],
]
sources.VSS = [
    ["M9", 20.160, 27.160], ["M9", 60.160, 27.160], ["M9", 100.160, 27.160], ["M9", 140.160, 27.160], ["M9", 180.160, 27.160],
    ["M9", 220.160, 27.160], ["M9", 260.160, 27.160], ["M9", 300.160, 27.160], ["M9", 340.160, 27.160], ["M9", 372.160, 27.160],
    ["M9", 20.160, 67.160], ["M9", 60.160, 67.160], ["M9", 100.160, 67.160], ["M9", 140.160, 67.160], ["M9", 180.160, 67.160],
    ["M9", 220.160, 67.160], ["M9", 260.160, 67.160], ["M9", 300.160, 67.160], ["M9", 340.160, 67.160], ["M9", 372.160, 67.160],
    ["M9", 20.160, 107.160], ["M9", 60.160, 107.160], ["M9", 100.160, 107.160], ["M9", 140.160, 107.160], ["M9", 180.160, 107.160],
    ["M9", 220.160, 107.160], ["M9", 260.160, 107.160], ["M9", 300.160, 107.160], ["M9", 340.160, 107.160], ["M9", 372.160, 107.160],
    ["M9", 20.160, 147.160], ["M9", 60.160, 147.160], ["M9", 100.160, 147.160], ["M9", 140.160, 147.160], ["M9", 180.160, 147.160],
    ["M9", 220.160, 147.160], ["M9", 260.160, 147.160], ["M9", 300.160, 147.160], ["M9", 340.160, 147.160], ["M9", 372.160, 147.160],
    ["M9", 20.160, 187.160], ["M9", 60.160, 187.160], ["M9", 100.160, 187.160], ["M9", 140.160, 187.160], ["M9", 180.160, 187.160],
    ["M9", 220.160, 187.160], ["M9", 260.160, 187.160], ["M9", 300.160, 187.160], ["M9", 340.160, 187.160], ["M9", 372.160, 187.160],
    ["M9", 20.160, 227.160], ["M9", 60.160, 227.160], ["M9", 100.160, 227.160], ["M9", 140.160, 227.160], ["M9", 180.160, 227.160],
    ["M9", 220.160, 227.160], ["M9", 260.160, 227.160], ["M9", 300.160, 227.160], ["M9", 340.160, 227.160], ["M9", 372.160, 227.160],
    ["M9", 20.160, 267.160], ["M9", 60.160, 267.160], ["M9", 100.160, 267.160], ["M9", 140.160, 267.160], ["M9", 180.160, 267.160],
    ["M9", 220.160, 267.160], ["M9", 260.160, 267.160], ["M9", 300.160, 267.160], ["M9", 340.160, 267.160], ["M9", 372.160, 267.160],
]
