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
# x and y and the array centred on the die. Each bump has a 16 um pad and feeds every M9 strap of its net
# wholly under the pad. Written by flow/ir.tcl (make ir) into build/ir/power_sources.toml, and copied here.
[power]
sources.VDD = [
    ["M9", 8.160, 6.215], ["M9", 16.160, 6.215], ["M9", 48.160, 6.215], ["M9", 56.160, 6.215], ["M9", 88.160, 6.215],
    ["M9", 96.160, 6.215], ["M9", 128.160, 6.215], ["M9", 136.160, 6.215], ["M9", 168.160, 6.215], ["M9", 176.160, 6.215],
    ["M9", 208.160, 6.215], ["M9", 216.160, 6.215], ["M9", 248.160, 6.215], ["M9", 256.160, 6.215], ["M9", 288.160, 6.215],
    ["M9", 296.160, 6.215], ["M9", 328.160, 6.215], ["M9", 336.160, 6.215], ["M9", 368.160, 6.215], ["M9", 376.160, 6.215],
    ["M9", 8.160, 46.215], ["M9", 16.160, 46.215], ["M9", 48.160, 46.215], ["M9", 56.160, 46.215], ["M9", 88.160, 46.215],
    ["M9", 96.160, 46.215], ["M9", 128.160, 46.215], ["M9", 136.160, 46.215], ["M9", 168.160, 46.215], ["M9", 176.160, 46.215],
    ["M9", 208.160, 46.215], ["M9", 216.160, 46.215], ["M9", 248.160, 46.215], ["M9", 256.160, 46.215], ["M9", 288.160, 46.215],
    ["M9", 296.160, 46.215], ["M9", 328.160, 46.215], ["M9", 336.160, 46.215], ["M9", 368.160, 46.215], ["M9", 376.160, 46.215],
    ["M9", 8.160, 86.215], ["M9", 16.160, 86.215], ["M9", 48.160, 86.215], ["M9", 56.160, 86.215], ["M9", 88.160, 86.215],
    ["M9", 96.160, 86.215], ["M9", 128.160, 86.215], ["M9", 136.160, 86.215], ["M9", 168.160, 86.215], ["M9", 176.160, 86.215],
    ["M9", 208.160, 86.215], ["M9", 216.160, 86.215], ["M9", 248.160, 86.215], ["M9", 256.160, 86.215], ["M9", 288.160, 86.215],
    ["M9", 296.160, 86.215], ["M9", 328.160, 86.215], ["M9", 336.160, 86.215], ["M9", 368.160, 86.215], ["M9", 376.160, 86.215],
    ["M9", 8.160, 126.215], ["M9", 16.160, 126.215], ["M9", 48.160, 126.215], ["M9", 56.160, 126.215], ["M9", 88.160, 126.215],
    ["M9", 96.160, 126.215], ["M9", 128.160, 126.215], ["M9", 136.160, 126.215], ["M9", 168.160, 126.215], ["M9", 176.160, 126.215],
    ["M9", 208.160, 126.215], ["M9", 216.160, 126.215], ["M9", 248.160, 126.215], ["M9", 256.160, 126.215], ["M9", 288.160, 126.215],
    ["M9", 296.160, 126.215], ["M9", 328.160, 126.215], ["M9", 336.160, 126.215], ["M9", 368.160, 126.215], ["M9", 376.160, 126.215],
    ["M9", 8.160, 166.215], ["M9", 16.160, 166.215], ["M9", 48.160, 166.215], ["M9", 56.160, 166.215], ["M9", 88.160, 166.215],
    ["M9", 96.160, 166.215], ["M9", 128.160, 166.215], ["M9", 136.160, 166.215], ["M9", 168.160, 166.215], ["M9", 176.160, 166.215],
    ["M9", 208.160, 166.215], ["M9", 216.160, 166.215], ["M9", 248.160, 166.215], ["M9", 256.160, 166.215], ["M9", 288.160, 166.215],
    ["M9", 296.160, 166.215], ["M9", 328.160, 166.215], ["M9", 336.160, 166.215], ["M9", 368.160, 166.215], ["M9", 376.160, 166.215],
    ["M9", 8.160, 206.215], ["M9", 16.160, 206.215], ["M9", 48.160, 206.215], ["M9", 56.160, 206.215], ["M9", 88.160, 206.215],
    ["M9", 96.160, 206.215], ["M9", 128.160, 206.215], ["M9", 136.160, 206.215], ["M9", 168.160, 206.215], ["M9", 176.160, 206.215],
    ["M9", 208.160, 206.215], ["M9", 216.160, 206.215], ["M9", 248.160, 206.215], ["M9", 256.160, 206.215], ["M9", 288.160, 206.215],
    ["M9", 296.160, 206.215], ["M9", 328.160, 206.215], ["M9", 336.160, 206.215], ["M9", 368.160, 206.215], ["M9", 376.160, 206.215],
    ["M9", 8.160, 246.215], ["M9", 16.160, 246.215], ["M9", 48.160, 246.215], ["M9", 56.160, 246.215], ["M9", 88.160, 246.215],
    ["M9", 96.160, 246.215], ["M9", 128.160, 246.215], ["M9", 136.160, 246.215], ["M9", 168.160, 246.215], ["M9", 176.160, 246.215],
    ["M9", 208.160, 246.215], ["M9", 216.160, 246.215], ["M9", 248.160, 246.215], ["M9", 256.160, 246.215], ["M9", 288.160, 246.215],
    ["M9", 296.160, 246.215], ["M9", 328.160, 246.215], ["M9", 336.160, 246.215], ["M9", 368.160, 246.215], ["M9", 376.160, 246.215],
]
sources.VSS = [
    ["M9", 28.160, 26.215], ["M9", 36.160, 26.215], ["M9", 68.160, 26.215], ["M9", 76.160, 26.215], ["M9", 108.160, 26.215],
    ["M9", 116.160, 26.215], ["M9", 148.160, 26.215], ["M9", 156.160, 26.215], ["M9", 188.160, 26.215], ["M9", 196.160, 26.215],
    ["M9", 228.160, 26.215], ["M9", 236.160, 26.215], ["M9", 268.160, 26.215], ["M9", 276.160, 26.215], ["M9", 308.160, 26.215],
    ["M9", 316.160, 26.215], ["M9", 348.160, 26.215], ["M9", 356.160, 26.215], ["M9", 28.160, 66.215], ["M9", 36.160, 66.215],
    ["M9", 68.160, 66.215], ["M9", 76.160, 66.215], ["M9", 108.160, 66.215], ["M9", 116.160, 66.215], ["M9", 148.160, 66.215],
    ["M9", 156.160, 66.215], ["M9", 188.160, 66.215], ["M9", 196.160, 66.215], ["M9", 228.160, 66.215], ["M9", 236.160, 66.215],
    ["M9", 268.160, 66.215], ["M9", 276.160, 66.215], ["M9", 308.160, 66.215], ["M9", 316.160, 66.215], ["M9", 348.160, 66.215],
    ["M9", 356.160, 66.215], ["M9", 28.160, 106.215], ["M9", 36.160, 106.215], ["M9", 68.160, 106.215], ["M9", 76.160, 106.215],
    ["M9", 108.160, 106.215], ["M9", 116.160, 106.215], ["M9", 148.160, 106.215], ["M9", 156.160, 106.215], ["M9", 188.160, 106.215],
    ["M9", 196.160, 106.215], ["M9", 228.160, 106.215], ["M9", 236.160, 106.215], ["M9", 268.160, 106.215], ["M9", 276.160, 106.215],
    ["M9", 308.160, 106.215], ["M9", 316.160, 106.215], ["M9", 348.160, 106.215], ["M9", 356.160, 106.215], ["M9", 28.160, 146.215],
    ["M9", 36.160, 146.215], ["M9", 68.160, 146.215], ["M9", 76.160, 146.215], ["M9", 108.160, 146.215], ["M9", 116.160, 146.215],
    ["M9", 148.160, 146.215], ["M9", 156.160, 146.215], ["M9", 188.160, 146.215], ["M9", 196.160, 146.215], ["M9", 228.160, 146.215],
    ["M9", 236.160, 146.215], ["M9", 268.160, 146.215], ["M9", 276.160, 146.215], ["M9", 308.160, 146.215], ["M9", 316.160, 146.215],
    ["M9", 348.160, 146.215], ["M9", 356.160, 146.215], ["M9", 28.160, 186.215], ["M9", 36.160, 186.215], ["M9", 68.160, 186.215],
    ["M9", 76.160, 186.215], ["M9", 108.160, 186.215], ["M9", 116.160, 186.215], ["M9", 148.160, 186.215], ["M9", 156.160, 186.215],
    ["M9", 188.160, 186.215], ["M9", 196.160, 186.215], ["M9", 228.160, 186.215], ["M9", 236.160, 186.215], ["M9", 268.160, 186.215],
    ["M9", 276.160, 186.215], ["M9", 308.160, 186.215], ["M9", 316.160, 186.215], ["M9", 348.160, 186.215], ["M9", 356.160, 186.215],
    ["M9", 28.160, 226.215], ["M9", 36.160, 226.215], ["M9", 68.160, 226.215], ["M9", 76.160, 226.215], ["M9", 108.160, 226.215],
    ["M9", 116.160, 226.215], ["M9", 148.160, 226.215], ["M9", 156.160, 226.215], ["M9", 188.160, 226.215], ["M9", 196.160, 226.215],
    ["M9", 228.160, 226.215], ["M9", 236.160, 226.215], ["M9", 268.160, 226.215], ["M9", 276.160, 226.215], ["M9", 308.160, 226.215],
    ["M9", 316.160, 226.215], ["M9", 348.160, 226.215], ["M9", 356.160, 226.215], ["M9", 28.160, 266.215], ["M9", 36.160, 266.215],
    ["M9", 68.160, 266.215], ["M9", 76.160, 266.215], ["M9", 108.160, 266.215], ["M9", 116.160, 266.215], ["M9", 148.160, 266.215],
    ["M9", 156.160, 266.215], ["M9", 188.160, 266.215], ["M9", 196.160, 266.215], ["M9", 228.160, 266.215], ["M9", 236.160, 266.215],
    ["M9", 268.160, 266.215], ["M9", 276.160, 266.215], ["M9", 308.160, 266.215], ["M9", 316.160, 266.215], ["M9", 348.160, 266.215],
    ["M9", 356.160, 266.215],
]
