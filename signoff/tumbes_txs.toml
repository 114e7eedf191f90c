include = "signoff/tumbes_txs.limits.toml"
design = "design.json"
# The RTL check took longer than its 15 minutes on the 110,000-cell netlist, and the constraint and
# clock audit of a whole run took 1 h 44 min and 1 h 56 min on the last two layouts, with both modes side by side.
patience = 12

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
# x and y and the array centred on the die with its pads on it. Each bump has a 16 um pad and feeds every
# M9 strap of its net wholly under the pad, as five points one strap width apart along the strap.
# Written by flow/ir.tcl (make ir) into build/ir/power_sources.toml, and copied here.
[power]
sources.VDD = [
    ["M9", 8.160, 30.685], ["M9", 8.160, 33.585], ["M9", 8.160, 36.485], ["M9", 8.160, 39.385], ["M9", 8.160, 42.285],
    ["M9", 16.160, 30.685], ["M9", 16.160, 33.585], ["M9", 16.160, 36.485], ["M9", 16.160, 39.385], ["M9", 16.160, 42.285],
    ["M9", 48.160, 30.685], ["M9", 48.160, 33.585], ["M9", 48.160, 36.485], ["M9", 48.160, 39.385], ["M9", 48.160, 42.285],
    ["M9", 56.160, 30.685], ["M9", 56.160, 33.585], ["M9", 56.160, 36.485], ["M9", 56.160, 39.385], ["M9", 56.160, 42.285],
    ["M9", 88.160, 30.685], ["M9", 88.160, 33.585], ["M9", 88.160, 36.485], ["M9", 88.160, 39.385], ["M9", 88.160, 42.285],
    ["M9", 96.160, 30.685], ["M9", 96.160, 33.585], ["M9", 96.160, 36.485], ["M9", 96.160, 39.385], ["M9", 96.160, 42.285],
    ["M9", 128.160, 30.685], ["M9", 128.160, 33.585], ["M9", 128.160, 36.485], ["M9", 128.160, 39.385], ["M9", 128.160, 42.285],
    ["M9", 136.160, 30.685], ["M9", 136.160, 33.585], ["M9", 136.160, 36.485], ["M9", 136.160, 39.385], ["M9", 136.160, 42.285],
    ["M9", 168.160, 30.685], ["M9", 168.160, 33.585], ["M9", 168.160, 36.485], ["M9", 168.160, 39.385], ["M9", 168.160, 42.285],
    ["M9", 176.160, 30.685], ["M9", 176.160, 33.585], ["M9", 176.160, 36.485], ["M9", 176.160, 39.385], ["M9", 176.160, 42.285],
    ["M9", 208.160, 30.685], ["M9", 208.160, 33.585], ["M9", 208.160, 36.485], ["M9", 208.160, 39.385], ["M9", 208.160, 42.285],
    ["M9", 216.160, 30.685], ["M9", 216.160, 33.585], ["M9", 216.160, 36.485], ["M9", 216.160, 39.385], ["M9", 216.160, 42.285],
    ["M9", 248.160, 30.685], ["M9", 248.160, 33.585], ["M9", 248.160, 36.485], ["M9", 248.160, 39.385], ["M9", 248.160, 42.285],
    ["M9", 256.160, 30.685], ["M9", 256.160, 33.585], ["M9", 256.160, 36.485], ["M9", 256.160, 39.385], ["M9", 256.160, 42.285],
    ["M9", 288.160, 30.685], ["M9", 288.160, 33.585], ["M9", 288.160, 36.485], ["M9", 288.160, 39.385], ["M9", 288.160, 42.285],
    ["M9", 296.160, 30.685], ["M9", 296.160, 33.585], ["M9", 296.160, 36.485], ["M9", 296.160, 39.385], ["M9", 296.160, 42.285],
    ["M9", 328.160, 30.685], ["M9", 328.160, 33.585], ["M9", 328.160, 36.485], ["M9", 328.160, 39.385], ["M9", 328.160, 42.285],
    ["M9", 336.160, 30.685], ["M9", 336.160, 33.585], ["M9", 336.160, 36.485], ["M9", 336.160, 39.385], ["M9", 336.160, 42.285],
    ["M9", 368.160, 30.685], ["M9", 368.160, 33.585], ["M9", 368.160, 36.485], ["M9", 368.160, 39.385], ["M9", 368.160, 42.285],
    ["M9", 376.160, 30.685], ["M9", 376.160, 33.585], ["M9", 376.160, 36.485], ["M9", 376.160, 39.385], ["M9", 376.160, 42.285],
    ["M9", 8.160, 70.685], ["M9", 8.160, 73.585], ["M9", 8.160, 76.485], ["M9", 8.160, 79.385], ["M9", 8.160, 82.285],
    ["M9", 16.160, 70.685], ["M9", 16.160, 73.585], ["M9", 16.160, 76.485], ["M9", 16.160, 79.385], ["M9", 16.160, 82.285],
    ["M9", 48.160, 70.685], ["M9", 48.160, 73.585], ["M9", 48.160, 76.485], ["M9", 48.160, 79.385], ["M9", 48.160, 82.285],
    ["M9", 56.160, 70.685], ["M9", 56.160, 73.585], ["M9", 56.160, 76.485], ["M9", 56.160, 79.385], ["M9", 56.160, 82.285],
    ["M9", 88.160, 70.685], ["M9", 88.160, 73.585], ["M9", 88.160, 76.485], ["M9", 88.160, 79.385], ["M9", 88.160, 82.285],
    ["M9", 96.160, 70.685], ["M9", 96.160, 73.585], ["M9", 96.160, 76.485], ["M9", 96.160, 79.385], ["M9", 96.160, 82.285],
    ["M9", 128.160, 70.685], ["M9", 128.160, 73.585], ["M9", 128.160, 76.485], ["M9", 128.160, 79.385], ["M9", 128.160, 82.285],
    ["M9", 136.160, 70.685], ["M9", 136.160, 73.585], ["M9", 136.160, 76.485], ["M9", 136.160, 79.385], ["M9", 136.160, 82.285],
    ["M9", 168.160, 70.685], ["M9", 168.160, 73.585], ["M9", 168.160, 76.485], ["M9", 168.160, 79.385], ["M9", 168.160, 82.285],
    ["M9", 176.160, 70.685], ["M9", 176.160, 73.585], ["M9", 176.160, 76.485], ["M9", 176.160, 79.385], ["M9", 176.160, 82.285],
    ["M9", 208.160, 70.685], ["M9", 208.160, 73.585], ["M9", 208.160, 76.485], ["M9", 208.160, 79.385], ["M9", 208.160, 82.285],
    ["M9", 216.160, 70.685], ["M9", 216.160, 73.585], ["M9", 216.160, 76.485], ["M9", 216.160, 79.385], ["M9", 216.160, 82.285],
    ["M9", 248.160, 70.685], ["M9", 248.160, 73.585], ["M9", 248.160, 76.485], ["M9", 248.160, 79.385], ["M9", 248.160, 82.285],
    ["M9", 256.160, 70.685], ["M9", 256.160, 73.585], ["M9", 256.160, 76.485], ["M9", 256.160, 79.385], ["M9", 256.160, 82.285],
    ["M9", 288.160, 70.685], ["M9", 288.160, 73.585], ["M9", 288.160, 76.485], ["M9", 288.160, 79.385], ["M9", 288.160, 82.285],
    ["M9", 296.160, 70.685], ["M9", 296.160, 73.585], ["M9", 296.160, 76.485], ["M9", 296.160, 79.385], ["M9", 296.160, 82.285],
    ["M9", 328.160, 70.685], ["M9", 328.160, 73.585], ["M9", 328.160, 76.485], ["M9", 328.160, 79.385], ["M9", 328.160, 82.285],
    ["M9", 336.160, 70.685], ["M9", 336.160, 73.585], ["M9", 336.160, 76.485], ["M9", 336.160, 79.385], ["M9", 336.160, 82.285],
    ["M9", 368.160, 70.685], ["M9", 368.160, 73.585], ["M9", 368.160, 76.485], ["M9", 368.160, 79.385], ["M9", 368.160, 82.285],
    ["M9", 376.160, 70.685], ["M9", 376.160, 73.585], ["M9", 376.160, 76.485], ["M9", 376.160, 79.385], ["M9", 376.160, 82.285],
    ["M9", 8.160, 110.685], ["M9", 8.160, 113.585], ["M9", 8.160, 116.485], ["M9", 8.160, 119.385], ["M9", 8.160, 122.285],
    ["M9", 16.160, 110.685], ["M9", 16.160, 113.585], ["M9", 16.160, 116.485], ["M9", 16.160, 119.385], ["M9", 16.160, 122.285],
    ["M9", 48.160, 110.685], ["M9", 48.160, 113.585], ["M9", 48.160, 116.485], ["M9", 48.160, 119.385], ["M9", 48.160, 122.285],
    ["M9", 56.160, 110.685], ["M9", 56.160, 113.585], ["M9", 56.160, 116.485], ["M9", 56.160, 119.385], ["M9", 56.160, 122.285],
    ["M9", 88.160, 110.685], ["M9", 88.160, 113.585], ["M9", 88.160, 116.485], ["M9", 88.160, 119.385], ["M9", 88.160, 122.285],
    ["M9", 96.160, 110.685], ["M9", 96.160, 113.585], ["M9", 96.160, 116.485], ["M9", 96.160, 119.385], ["M9", 96.160, 122.285],
    ["M9", 128.160, 110.685], ["M9", 128.160, 113.585], ["M9", 128.160, 116.485], ["M9", 128.160, 119.385], ["M9", 128.160, 122.285],
    ["M9", 136.160, 110.685], ["M9", 136.160, 113.585], ["M9", 136.160, 116.485], ["M9", 136.160, 119.385], ["M9", 136.160, 122.285],
    ["M9", 168.160, 110.685], ["M9", 168.160, 113.585], ["M9", 168.160, 116.485], ["M9", 168.160, 119.385], ["M9", 168.160, 122.285],
    ["M9", 176.160, 110.685], ["M9", 176.160, 113.585], ["M9", 176.160, 116.485], ["M9", 176.160, 119.385], ["M9", 176.160, 122.285],
    ["M9", 208.160, 110.685], ["M9", 208.160, 113.585], ["M9", 208.160, 116.485], ["M9", 208.160, 119.385], ["M9", 208.160, 122.285],
    ["M9", 216.160, 110.685], ["M9", 216.160, 113.585], ["M9", 216.160, 116.485], ["M9", 216.160, 119.385], ["M9", 216.160, 122.285],
    ["M9", 248.160, 110.685], ["M9", 248.160, 113.585], ["M9", 248.160, 116.485], ["M9", 248.160, 119.385], ["M9", 248.160, 122.285],
    ["M9", 256.160, 110.685], ["M9", 256.160, 113.585], ["M9", 256.160, 116.485], ["M9", 256.160, 119.385], ["M9", 256.160, 122.285],
    ["M9", 288.160, 110.685], ["M9", 288.160, 113.585], ["M9", 288.160, 116.485], ["M9", 288.160, 119.385], ["M9", 288.160, 122.285],
    ["M9", 296.160, 110.685], ["M9", 296.160, 113.585], ["M9", 296.160, 116.485], ["M9", 296.160, 119.385], ["M9", 296.160, 122.285],
    ["M9", 328.160, 110.685], ["M9", 328.160, 113.585], ["M9", 328.160, 116.485], ["M9", 328.160, 119.385], ["M9", 328.160, 122.285],
    ["M9", 336.160, 110.685], ["M9", 336.160, 113.585], ["M9", 336.160, 116.485], ["M9", 336.160, 119.385], ["M9", 336.160, 122.285],
    ["M9", 368.160, 110.685], ["M9", 368.160, 113.585], ["M9", 368.160, 116.485], ["M9", 368.160, 119.385], ["M9", 368.160, 122.285],
    ["M9", 376.160, 110.685], ["M9", 376.160, 113.585], ["M9", 376.160, 116.485], ["M9", 376.160, 119.385], ["M9", 376.160, 122.285],
    ["M9", 8.160, 150.685], ["M9", 8.160, 153.585], ["M9", 8.160, 156.485], ["M9", 8.160, 159.385], ["M9", 8.160, 162.285],
    ["M9", 16.160, 150.685], ["M9", 16.160, 153.585], ["M9", 16.160, 156.485], ["M9", 16.160, 159.385], ["M9", 16.160, 162.285],
    ["M9", 48.160, 150.685], ["M9", 48.160, 153.585], ["M9", 48.160, 156.485], ["M9", 48.160, 159.385], ["M9", 48.160, 162.285],
    ["M9", 56.160, 150.685], ["M9", 56.160, 153.585], ["M9", 56.160, 156.485], ["M9", 56.160, 159.385], ["M9", 56.160, 162.285],
    ["M9", 88.160, 150.685], ["M9", 88.160, 153.585], ["M9", 88.160, 156.485], ["M9", 88.160, 159.385], ["M9", 88.160, 162.285],
    ["M9", 96.160, 150.685], ["M9", 96.160, 153.585], ["M9", 96.160, 156.485], ["M9", 96.160, 159.385], ["M9", 96.160, 162.285],
    ["M9", 128.160, 150.685], ["M9", 128.160, 153.585], ["M9", 128.160, 156.485], ["M9", 128.160, 159.385], ["M9", 128.160, 162.285],
    ["M9", 136.160, 150.685], ["M9", 136.160, 153.585], ["M9", 136.160, 156.485], ["M9", 136.160, 159.385], ["M9", 136.160, 162.285],
    ["M9", 168.160, 150.685], ["M9", 168.160, 153.585], ["M9", 168.160, 156.485], ["M9", 168.160, 159.385], ["M9", 168.160, 162.285],
    ["M9", 176.160, 150.685], ["M9", 176.160, 153.585], ["M9", 176.160, 156.485], ["M9", 176.160, 159.385], ["M9", 176.160, 162.285],
    ["M9", 208.160, 150.685], ["M9", 208.160, 153.585], ["M9", 208.160, 156.485], ["M9", 208.160, 159.385], ["M9", 208.160, 162.285],
    ["M9", 216.160, 150.685], ["M9", 216.160, 153.585], ["M9", 216.160, 156.485], ["M9", 216.160, 159.385], ["M9", 216.160, 162.285],
    ["M9", 248.160, 150.685], ["M9", 248.160, 153.585], ["M9", 248.160, 156.485], ["M9", 248.160, 159.385], ["M9", 248.160, 162.285],
    ["M9", 256.160, 150.685], ["M9", 256.160, 153.585], ["M9", 256.160, 156.485], ["M9", 256.160, 159.385], ["M9", 256.160, 162.285],
    ["M9", 288.160, 150.685], ["M9", 288.160, 153.585], ["M9", 288.160, 156.485], ["M9", 288.160, 159.385], ["M9", 288.160, 162.285],
    ["M9", 296.160, 150.685], ["M9", 296.160, 153.585], ["M9", 296.160, 156.485], ["M9", 296.160, 159.385], ["M9", 296.160, 162.285],
    ["M9", 328.160, 150.685], ["M9", 328.160, 153.585], ["M9", 328.160, 156.485], ["M9", 328.160, 159.385], ["M9", 328.160, 162.285],
    ["M9", 336.160, 150.685], ["M9", 336.160, 153.585], ["M9", 336.160, 156.485], ["M9", 336.160, 159.385], ["M9", 336.160, 162.285],
    ["M9", 368.160, 150.685], ["M9", 368.160, 153.585], ["M9", 368.160, 156.485], ["M9", 368.160, 159.385], ["M9", 368.160, 162.285],
    ["M9", 376.160, 150.685], ["M9", 376.160, 153.585], ["M9", 376.160, 156.485], ["M9", 376.160, 159.385], ["M9", 376.160, 162.285],
    ["M9", 8.160, 190.685], ["M9", 8.160, 193.585], ["M9", 8.160, 196.485], ["M9", 8.160, 199.385], ["M9", 8.160, 202.285],
    ["M9", 16.160, 190.685], ["M9", 16.160, 193.585], ["M9", 16.160, 196.485], ["M9", 16.160, 199.385], ["M9", 16.160, 202.285],
    ["M9", 48.160, 190.685], ["M9", 48.160, 193.585], ["M9", 48.160, 196.485], ["M9", 48.160, 199.385], ["M9", 48.160, 202.285],
    ["M9", 56.160, 190.685], ["M9", 56.160, 193.585], ["M9", 56.160, 196.485], ["M9", 56.160, 199.385], ["M9", 56.160, 202.285],
    ["M9", 88.160, 190.685], ["M9", 88.160, 193.585], ["M9", 88.160, 196.485], ["M9", 88.160, 199.385], ["M9", 88.160, 202.285],
    ["M9", 96.160, 190.685], ["M9", 96.160, 193.585], ["M9", 96.160, 196.485], ["M9", 96.160, 199.385], ["M9", 96.160, 202.285],
    ["M9", 128.160, 190.685], ["M9", 128.160, 193.585], ["M9", 128.160, 196.485], ["M9", 128.160, 199.385], ["M9", 128.160, 202.285],
    ["M9", 136.160, 190.685], ["M9", 136.160, 193.585], ["M9", 136.160, 196.485], ["M9", 136.160, 199.385], ["M9", 136.160, 202.285],
    ["M9", 168.160, 190.685], ["M9", 168.160, 193.585], ["M9", 168.160, 196.485], ["M9", 168.160, 199.385], ["M9", 168.160, 202.285],
    ["M9", 176.160, 190.685], ["M9", 176.160, 193.585], ["M9", 176.160, 196.485], ["M9", 176.160, 199.385], ["M9", 176.160, 202.285],
    ["M9", 208.160, 190.685], ["M9", 208.160, 193.585], ["M9", 208.160, 196.485], ["M9", 208.160, 199.385], ["M9", 208.160, 202.285],
    ["M9", 216.160, 190.685], ["M9", 216.160, 193.585], ["M9", 216.160, 196.485], ["M9", 216.160, 199.385], ["M9", 216.160, 202.285],
    ["M9", 248.160, 190.685], ["M9", 248.160, 193.585], ["M9", 248.160, 196.485], ["M9", 248.160, 199.385], ["M9", 248.160, 202.285],
    ["M9", 256.160, 190.685], ["M9", 256.160, 193.585], ["M9", 256.160, 196.485], ["M9", 256.160, 199.385], ["M9", 256.160, 202.285],
    ["M9", 288.160, 190.685], ["M9", 288.160, 193.585], ["M9", 288.160, 196.485], ["M9", 288.160, 199.385], ["M9", 288.160, 202.285],
    ["M9", 296.160, 190.685], ["M9", 296.160, 193.585], ["M9", 296.160, 196.485], ["M9", 296.160, 199.385], ["M9", 296.160, 202.285],
    ["M9", 328.160, 190.685], ["M9", 328.160, 193.585], ["M9", 328.160, 196.485], ["M9", 328.160, 199.385], ["M9", 328.160, 202.285],
    ["M9", 336.160, 190.685], ["M9", 336.160, 193.585], ["M9", 336.160, 196.485], ["M9", 336.160, 199.385], ["M9", 336.160, 202.285],
    ["M9", 368.160, 190.685], ["M9", 368.160, 193.585], ["M9", 368.160, 196.485], ["M9", 368.160, 199.385], ["M9", 368.160, 202.285],
    ["M9", 376.160, 190.685], ["M9", 376.160, 193.585], ["M9", 376.160, 196.485], ["M9", 376.160, 199.385], ["M9", 376.160, 202.285],
    ["M9", 8.160, 230.685], ["M9", 8.160, 233.585], ["M9", 8.160, 236.485], ["M9", 8.160, 239.385], ["M9", 8.160, 242.285],
    ["M9", 16.160, 230.685], ["M9", 16.160, 233.585], ["M9", 16.160, 236.485], ["M9", 16.160, 239.385], ["M9", 16.160, 242.285],
    ["M9", 48.160, 230.685], ["M9", 48.160, 233.585], ["M9", 48.160, 236.485], ["M9", 48.160, 239.385], ["M9", 48.160, 242.285],
    ["M9", 56.160, 230.685], ["M9", 56.160, 233.585], ["M9", 56.160, 236.485], ["M9", 56.160, 239.385], ["M9", 56.160, 242.285],
    ["M9", 88.160, 230.685], ["M9", 88.160, 233.585], ["M9", 88.160, 236.485], ["M9", 88.160, 239.385], ["M9", 88.160, 242.285],
    ["M9", 96.160, 230.685], ["M9", 96.160, 233.585], ["M9", 96.160, 236.485], ["M9", 96.160, 239.385], ["M9", 96.160, 242.285],
    ["M9", 128.160, 230.685], ["M9", 128.160, 233.585], ["M9", 128.160, 236.485], ["M9", 128.160, 239.385], ["M9", 128.160, 242.285],
    ["M9", 136.160, 230.685], ["M9", 136.160, 233.585], ["M9", 136.160, 236.485], ["M9", 136.160, 239.385], ["M9", 136.160, 242.285],
    ["M9", 168.160, 230.685], ["M9", 168.160, 233.585], ["M9", 168.160, 236.485], ["M9", 168.160, 239.385], ["M9", 168.160, 242.285],
    ["M9", 176.160, 230.685], ["M9", 176.160, 233.585], ["M9", 176.160, 236.485], ["M9", 176.160, 239.385], ["M9", 176.160, 242.285],
    ["M9", 208.160, 230.685], ["M9", 208.160, 233.585], ["M9", 208.160, 236.485], ["M9", 208.160, 239.385], ["M9", 208.160, 242.285],
    ["M9", 216.160, 230.685], ["M9", 216.160, 233.585], ["M9", 216.160, 236.485], ["M9", 216.160, 239.385], ["M9", 216.160, 242.285],
    ["M9", 248.160, 230.685], ["M9", 248.160, 233.585], ["M9", 248.160, 236.485], ["M9", 248.160, 239.385], ["M9", 248.160, 242.285],
    ["M9", 256.160, 230.685], ["M9", 256.160, 233.585], ["M9", 256.160, 236.485], ["M9", 256.160, 239.385], ["M9", 256.160, 242.285],
    ["M9", 288.160, 230.685], ["M9", 288.160, 233.585], ["M9", 288.160, 236.485], ["M9", 288.160, 239.385], ["M9", 288.160, 242.285],
    ["M9", 296.160, 230.685], ["M9", 296.160, 233.585], ["M9", 296.160, 236.485], ["M9", 296.160, 239.385], ["M9", 296.160, 242.285],
    ["M9", 328.160, 230.685], ["M9", 328.160, 233.585], ["M9", 328.160, 236.485], ["M9", 328.160, 239.385], ["M9", 328.160, 242.285],
    ["M9", 336.160, 230.685], ["M9", 336.160, 233.585], ["M9", 336.160, 236.485], ["M9", 336.160, 239.385], ["M9", 336.160, 242.285],
    ["M9", 368.160, 230.685], ["M9", 368.160, 233.585], ["M9", 368.160, 236.485], ["M9", 368.160, 239.385], ["M9", 368.160, 242.285],
    ["M9", 376.160, 230.685], ["M9", 376.160, 233.585], ["M9", 376.160, 236.485], ["M9", 376.160, 239.385], ["M9", 376.160, 242.285],
]
sources.VSS = [
    ["M9", 28.160, 10.685], ["M9", 28.160, 13.585], ["M9", 28.160, 16.485], ["M9", 28.160, 19.385], ["M9", 28.160, 22.285],
    ["M9", 36.160, 10.685], ["M9", 36.160, 13.585], ["M9", 36.160, 16.485], ["M9", 36.160, 19.385], ["M9", 36.160, 22.285],
    ["M9", 68.160, 10.685], ["M9", 68.160, 13.585], ["M9", 68.160, 16.485], ["M9", 68.160, 19.385], ["M9", 68.160, 22.285],
    ["M9", 76.160, 10.685], ["M9", 76.160, 13.585], ["M9", 76.160, 16.485], ["M9", 76.160, 19.385], ["M9", 76.160, 22.285],
    ["M9", 108.160, 10.685], ["M9", 108.160, 13.585], ["M9", 108.160, 16.485], ["M9", 108.160, 19.385], ["M9", 108.160, 22.285],
    ["M9", 116.160, 10.685], ["M9", 116.160, 13.585], ["M9", 116.160, 16.485], ["M9", 116.160, 19.385], ["M9", 116.160, 22.285],
    ["M9", 148.160, 10.685], ["M9", 148.160, 13.585], ["M9", 148.160, 16.485], ["M9", 148.160, 19.385], ["M9", 148.160, 22.285],
    ["M9", 156.160, 10.685], ["M9", 156.160, 13.585], ["M9", 156.160, 16.485], ["M9", 156.160, 19.385], ["M9", 156.160, 22.285],
    ["M9", 188.160, 10.685], ["M9", 188.160, 13.585], ["M9", 188.160, 16.485], ["M9", 188.160, 19.385], ["M9", 188.160, 22.285],
    ["M9", 196.160, 10.685], ["M9", 196.160, 13.585], ["M9", 196.160, 16.485], ["M9", 196.160, 19.385], ["M9", 196.160, 22.285],
    ["M9", 228.160, 10.685], ["M9", 228.160, 13.585], ["M9", 228.160, 16.485], ["M9", 228.160, 19.385], ["M9", 228.160, 22.285],
    ["M9", 236.160, 10.685], ["M9", 236.160, 13.585], ["M9", 236.160, 16.485], ["M9", 236.160, 19.385], ["M9", 236.160, 22.285],
    ["M9", 268.160, 10.685], ["M9", 268.160, 13.585], ["M9", 268.160, 16.485], ["M9", 268.160, 19.385], ["M9", 268.160, 22.285],
    ["M9", 276.160, 10.685], ["M9", 276.160, 13.585], ["M9", 276.160, 16.485], ["M9", 276.160, 19.385], ["M9", 276.160, 22.285],
    ["M9", 308.160, 10.685], ["M9", 308.160, 13.585], ["M9", 308.160, 16.485], ["M9", 308.160, 19.385], ["M9", 308.160, 22.285],
    ["M9", 316.160, 10.685], ["M9", 316.160, 13.585], ["M9", 316.160, 16.485], ["M9", 316.160, 19.385], ["M9", 316.160, 22.285],
    ["M9", 348.160, 10.685], ["M9", 348.160, 13.585], ["M9", 348.160, 16.485], ["M9", 348.160, 19.385], ["M9", 348.160, 22.285],
    ["M9", 356.160, 10.685], ["M9", 356.160, 13.585], ["M9", 356.160, 16.485], ["M9", 356.160, 19.385], ["M9", 356.160, 22.285],
    ["M9", 28.160, 50.685], ["M9", 28.160, 53.585], ["M9", 28.160, 56.485], ["M9", 28.160, 59.385], ["M9", 28.160, 62.285],
    ["M9", 36.160, 50.685], ["M9", 36.160, 53.585], ["M9", 36.160, 56.485], ["M9", 36.160, 59.385], ["M9", 36.160, 62.285],
    ["M9", 68.160, 50.685], ["M9", 68.160, 53.585], ["M9", 68.160, 56.485], ["M9", 68.160, 59.385], ["M9", 68.160, 62.285],
    ["M9", 76.160, 50.685], ["M9", 76.160, 53.585], ["M9", 76.160, 56.485], ["M9", 76.160, 59.385], ["M9", 76.160, 62.285],
    ["M9", 108.160, 50.685], ["M9", 108.160, 53.585], ["M9", 108.160, 56.485], ["M9", 108.160, 59.385], ["M9", 108.160, 62.285],
    ["M9", 116.160, 50.685], ["M9", 116.160, 53.585], ["M9", 116.160, 56.485], ["M9", 116.160, 59.385], ["M9", 116.160, 62.285],
    ["M9", 148.160, 50.685], ["M9", 148.160, 53.585], ["M9", 148.160, 56.485], ["M9", 148.160, 59.385], ["M9", 148.160, 62.285],
    ["M9", 156.160, 50.685], ["M9", 156.160, 53.585], ["M9", 156.160, 56.485], ["M9", 156.160, 59.385], ["M9", 156.160, 62.285],
    ["M9", 188.160, 50.685], ["M9", 188.160, 53.585], ["M9", 188.160, 56.485], ["M9", 188.160, 59.385], ["M9", 188.160, 62.285],
    ["M9", 196.160, 50.685], ["M9", 196.160, 53.585], ["M9", 196.160, 56.485], ["M9", 196.160, 59.385], ["M9", 196.160, 62.285],
    ["M9", 228.160, 50.685], ["M9", 228.160, 53.585], ["M9", 228.160, 56.485], ["M9", 228.160, 59.385], ["M9", 228.160, 62.285],
    ["M9", 236.160, 50.685], ["M9", 236.160, 53.585], ["M9", 236.160, 56.485], ["M9", 236.160, 59.385], ["M9", 236.160, 62.285],
    ["M9", 268.160, 50.685], ["M9", 268.160, 53.585], ["M9", 268.160, 56.485], ["M9", 268.160, 59.385], ["M9", 268.160, 62.285],
    ["M9", 276.160, 50.685], ["M9", 276.160, 53.585], ["M9", 276.160, 56.485], ["M9", 276.160, 59.385], ["M9", 276.160, 62.285],
    ["M9", 308.160, 50.685], ["M9", 308.160, 53.585], ["M9", 308.160, 56.485], ["M9", 308.160, 59.385], ["M9", 308.160, 62.285],
    ["M9", 316.160, 50.685], ["M9", 316.160, 53.585], ["M9", 316.160, 56.485], ["M9", 316.160, 59.385], ["M9", 316.160, 62.285],
    ["M9", 348.160, 50.685], ["M9", 348.160, 53.585], ["M9", 348.160, 56.485], ["M9", 348.160, 59.385], ["M9", 348.160, 62.285],
    ["M9", 356.160, 50.685], ["M9", 356.160, 53.585], ["M9", 356.160, 56.485], ["M9", 356.160, 59.385], ["M9", 356.160, 62.285],
    ["M9", 28.160, 90.685], ["M9", 28.160, 93.585], ["M9", 28.160, 96.485], ["M9", 28.160, 99.385], ["M9", 28.160, 102.285],
    ["M9", 36.160, 90.685], ["M9", 36.160, 93.585], ["M9", 36.160, 96.485], ["M9", 36.160, 99.385], ["M9", 36.160, 102.285],
    ["M9", 68.160, 90.685], ["M9", 68.160, 93.585], ["M9", 68.160, 96.485], ["M9", 68.160, 99.385], ["M9", 68.160, 102.285],
    ["M9", 76.160, 90.685], ["M9", 76.160, 93.585], ["M9", 76.160, 96.485], ["M9", 76.160, 99.385], ["M9", 76.160, 102.285],
    ["M9", 108.160, 90.685], ["M9", 108.160, 93.585], ["M9", 108.160, 96.485], ["M9", 108.160, 99.385], ["M9", 108.160, 102.285],
    ["M9", 116.160, 90.685], ["M9", 116.160, 93.585], ["M9", 116.160, 96.485], ["M9", 116.160, 99.385], ["M9", 116.160, 102.285],
    ["M9", 148.160, 90.685], ["M9", 148.160, 93.585], ["M9", 148.160, 96.485], ["M9", 148.160, 99.385], ["M9", 148.160, 102.285],
    ["M9", 156.160, 90.685], ["M9", 156.160, 93.585], ["M9", 156.160, 96.485], ["M9", 156.160, 99.385], ["M9", 156.160, 102.285],
    ["M9", 188.160, 90.685], ["M9", 188.160, 93.585], ["M9", 188.160, 96.485], ["M9", 188.160, 99.385], ["M9", 188.160, 102.285],
    ["M9", 196.160, 90.685], ["M9", 196.160, 93.585], ["M9", 196.160, 96.485], ["M9", 196.160, 99.385], ["M9", 196.160, 102.285],
    ["M9", 228.160, 90.685], ["M9", 228.160, 93.585], ["M9", 228.160, 96.485], ["M9", 228.160, 99.385], ["M9", 228.160, 102.285],
    ["M9", 236.160, 90.685], ["M9", 236.160, 93.585], ["M9", 236.160, 96.485], ["M9", 236.160, 99.385], ["M9", 236.160, 102.285],
    ["M9", 268.160, 90.685], ["M9", 268.160, 93.585], ["M9", 268.160, 96.485], ["M9", 268.160, 99.385], ["M9", 268.160, 102.285],
    ["M9", 276.160, 90.685], ["M9", 276.160, 93.585], ["M9", 276.160, 96.485], ["M9", 276.160, 99.385], ["M9", 276.160, 102.285],
    ["M9", 308.160, 90.685], ["M9", 308.160, 93.585], ["M9", 308.160, 96.485], ["M9", 308.160, 99.385], ["M9", 308.160, 102.285],
    ["M9", 316.160, 90.685], ["M9", 316.160, 93.585], ["M9", 316.160, 96.485], ["M9", 316.160, 99.385], ["M9", 316.160, 102.285],
    ["M9", 348.160, 90.685], ["M9", 348.160, 93.585], ["M9", 348.160, 96.485], ["M9", 348.160, 99.385], ["M9", 348.160, 102.285],
    ["M9", 356.160, 90.685], ["M9", 356.160, 93.585], ["M9", 356.160, 96.485], ["M9", 356.160, 99.385], ["M9", 356.160, 102.285],
    ["M9", 28.160, 130.685], ["M9", 28.160, 133.585], ["M9", 28.160, 136.485], ["M9", 28.160, 139.385], ["M9", 28.160, 142.285],
    ["M9", 36.160, 130.685], ["M9", 36.160, 133.585], ["M9", 36.160, 136.485], ["M9", 36.160, 139.385], ["M9", 36.160, 142.285],
    ["M9", 68.160, 130.685], ["M9", 68.160, 133.585], ["M9", 68.160, 136.485], ["M9", 68.160, 139.385], ["M9", 68.160, 142.285],
    ["M9", 76.160, 130.685], ["M9", 76.160, 133.585], ["M9", 76.160, 136.485], ["M9", 76.160, 139.385], ["M9", 76.160, 142.285],
    ["M9", 108.160, 130.685], ["M9", 108.160, 133.585], ["M9", 108.160, 136.485], ["M9", 108.160, 139.385], ["M9", 108.160, 142.285],
    ["M9", 116.160, 130.685], ["M9", 116.160, 133.585], ["M9", 116.160, 136.485], ["M9", 116.160, 139.385], ["M9", 116.160, 142.285],
    ["M9", 148.160, 130.685], ["M9", 148.160, 133.585], ["M9", 148.160, 136.485], ["M9", 148.160, 139.385], ["M9", 148.160, 142.285],
    ["M9", 156.160, 130.685], ["M9", 156.160, 133.585], ["M9", 156.160, 136.485], ["M9", 156.160, 139.385], ["M9", 156.160, 142.285],
    ["M9", 188.160, 130.685], ["M9", 188.160, 133.585], ["M9", 188.160, 136.485], ["M9", 188.160, 139.385], ["M9", 188.160, 142.285],
    ["M9", 196.160, 130.685], ["M9", 196.160, 133.585], ["M9", 196.160, 136.485], ["M9", 196.160, 139.385], ["M9", 196.160, 142.285],
    ["M9", 228.160, 130.685], ["M9", 228.160, 133.585], ["M9", 228.160, 136.485], ["M9", 228.160, 139.385], ["M9", 228.160, 142.285],
    ["M9", 236.160, 130.685], ["M9", 236.160, 133.585], ["M9", 236.160, 136.485], ["M9", 236.160, 139.385], ["M9", 236.160, 142.285],
    ["M9", 268.160, 130.685], ["M9", 268.160, 133.585], ["M9", 268.160, 136.485], ["M9", 268.160, 139.385], ["M9", 268.160, 142.285],
    ["M9", 276.160, 130.685], ["M9", 276.160, 133.585], ["M9", 276.160, 136.485], ["M9", 276.160, 139.385], ["M9", 276.160, 142.285],
    ["M9", 308.160, 130.685], ["M9", 308.160, 133.585], ["M9", 308.160, 136.485], ["M9", 308.160, 139.385], ["M9", 308.160, 142.285],
    ["M9", 316.160, 130.685], ["M9", 316.160, 133.585], ["M9", 316.160, 136.485], ["M9", 316.160, 139.385], ["M9", 316.160, 142.285],
    ["M9", 348.160, 130.685], ["M9", 348.160, 133.585], ["M9", 348.160, 136.485], ["M9", 348.160, 139.385], ["M9", 348.160, 142.285],
    ["M9", 356.160, 130.685], ["M9", 356.160, 133.585], ["M9", 356.160, 136.485], ["M9", 356.160, 139.385], ["M9", 356.160, 142.285],
    ["M9", 28.160, 170.685], ["M9", 28.160, 173.585], ["M9", 28.160, 176.485], ["M9", 28.160, 179.385], ["M9", 28.160, 182.285],
    ["M9", 36.160, 170.685], ["M9", 36.160, 173.585], ["M9", 36.160, 176.485], ["M9", 36.160, 179.385], ["M9", 36.160, 182.285],
    ["M9", 68.160, 170.685], ["M9", 68.160, 173.585], ["M9", 68.160, 176.485], ["M9", 68.160, 179.385], ["M9", 68.160, 182.285],
    ["M9", 76.160, 170.685], ["M9", 76.160, 173.585], ["M9", 76.160, 176.485], ["M9", 76.160, 179.385], ["M9", 76.160, 182.285],
    ["M9", 108.160, 170.685], ["M9", 108.160, 173.585], ["M9", 108.160, 176.485], ["M9", 108.160, 179.385], ["M9", 108.160, 182.285],
    ["M9", 116.160, 170.685], ["M9", 116.160, 173.585], ["M9", 116.160, 176.485], ["M9", 116.160, 179.385], ["M9", 116.160, 182.285],
    ["M9", 148.160, 170.685], ["M9", 148.160, 173.585], ["M9", 148.160, 176.485], ["M9", 148.160, 179.385], ["M9", 148.160, 182.285],
    ["M9", 156.160, 170.685], ["M9", 156.160, 173.585], ["M9", 156.160, 176.485], ["M9", 156.160, 179.385], ["M9", 156.160, 182.285],
    ["M9", 188.160, 170.685], ["M9", 188.160, 173.585], ["M9", 188.160, 176.485], ["M9", 188.160, 179.385], ["M9", 188.160, 182.285],
    ["M9", 196.160, 170.685], ["M9", 196.160, 173.585], ["M9", 196.160, 176.485], ["M9", 196.160, 179.385], ["M9", 196.160, 182.285],
    ["M9", 228.160, 170.685], ["M9", 228.160, 173.585], ["M9", 228.160, 176.485], ["M9", 228.160, 179.385], ["M9", 228.160, 182.285],
    ["M9", 236.160, 170.685], ["M9", 236.160, 173.585], ["M9", 236.160, 176.485], ["M9", 236.160, 179.385], ["M9", 236.160, 182.285],
    ["M9", 268.160, 170.685], ["M9", 268.160, 173.585], ["M9", 268.160, 176.485], ["M9", 268.160, 179.385], ["M9", 268.160, 182.285],
    ["M9", 276.160, 170.685], ["M9", 276.160, 173.585], ["M9", 276.160, 176.485], ["M9", 276.160, 179.385], ["M9", 276.160, 182.285],
    ["M9", 308.160, 170.685], ["M9", 308.160, 173.585], ["M9", 308.160, 176.485], ["M9", 308.160, 179.385], ["M9", 308.160, 182.285],
    ["M9", 316.160, 170.685], ["M9", 316.160, 173.585], ["M9", 316.160, 176.485], ["M9", 316.160, 179.385], ["M9", 316.160, 182.285],
    ["M9", 348.160, 170.685], ["M9", 348.160, 173.585], ["M9", 348.160, 176.485], ["M9", 348.160, 179.385], ["M9", 348.160, 182.285],
    ["M9", 356.160, 170.685], ["M9", 356.160, 173.585], ["M9", 356.160, 176.485], ["M9", 356.160, 179.385], ["M9", 356.160, 182.285],
    ["M9", 28.160, 210.685], ["M9", 28.160, 213.585], ["M9", 28.160, 216.485], ["M9", 28.160, 219.385], ["M9", 28.160, 222.285],
    ["M9", 36.160, 210.685], ["M9", 36.160, 213.585], ["M9", 36.160, 216.485], ["M9", 36.160, 219.385], ["M9", 36.160, 222.285],
    ["M9", 68.160, 210.685], ["M9", 68.160, 213.585], ["M9", 68.160, 216.485], ["M9", 68.160, 219.385], ["M9", 68.160, 222.285],
    ["M9", 76.160, 210.685], ["M9", 76.160, 213.585], ["M9", 76.160, 216.485], ["M9", 76.160, 219.385], ["M9", 76.160, 222.285],
    ["M9", 108.160, 210.685], ["M9", 108.160, 213.585], ["M9", 108.160, 216.485], ["M9", 108.160, 219.385], ["M9", 108.160, 222.285],
    ["M9", 116.160, 210.685], ["M9", 116.160, 213.585], ["M9", 116.160, 216.485], ["M9", 116.160, 219.385], ["M9", 116.160, 222.285],
    ["M9", 148.160, 210.685], ["M9", 148.160, 213.585], ["M9", 148.160, 216.485], ["M9", 148.160, 219.385], ["M9", 148.160, 222.285],
    ["M9", 156.160, 210.685], ["M9", 156.160, 213.585], ["M9", 156.160, 216.485], ["M9", 156.160, 219.385], ["M9", 156.160, 222.285],
    ["M9", 188.160, 210.685], ["M9", 188.160, 213.585], ["M9", 188.160, 216.485], ["M9", 188.160, 219.385], ["M9", 188.160, 222.285],
    ["M9", 196.160, 210.685], ["M9", 196.160, 213.585], ["M9", 196.160, 216.485], ["M9", 196.160, 219.385], ["M9", 196.160, 222.285],
    ["M9", 228.160, 210.685], ["M9", 228.160, 213.585], ["M9", 228.160, 216.485], ["M9", 228.160, 219.385], ["M9", 228.160, 222.285],
    ["M9", 236.160, 210.685], ["M9", 236.160, 213.585], ["M9", 236.160, 216.485], ["M9", 236.160, 219.385], ["M9", 236.160, 222.285],
    ["M9", 268.160, 210.685], ["M9", 268.160, 213.585], ["M9", 268.160, 216.485], ["M9", 268.160, 219.385], ["M9", 268.160, 222.285],
    ["M9", 276.160, 210.685], ["M9", 276.160, 213.585], ["M9", 276.160, 216.485], ["M9", 276.160, 219.385], ["M9", 276.160, 222.285],
    ["M9", 308.160, 210.685], ["M9", 308.160, 213.585], ["M9", 308.160, 216.485], ["M9", 308.160, 219.385], ["M9", 308.160, 222.285],
    ["M9", 316.160, 210.685], ["M9", 316.160, 213.585], ["M9", 316.160, 216.485], ["M9", 316.160, 219.385], ["M9", 316.160, 222.285],
    ["M9", 348.160, 210.685], ["M9", 348.160, 213.585], ["M9", 348.160, 216.485], ["M9", 348.160, 219.385], ["M9", 348.160, 222.285],
    ["M9", 356.160, 210.685], ["M9", 356.160, 213.585], ["M9", 356.160, 216.485], ["M9", 356.160, 219.385], ["M9", 356.160, 222.285],
    ["M9", 28.160, 250.685], ["M9", 28.160, 253.585], ["M9", 28.160, 256.485], ["M9", 28.160, 259.385], ["M9", 28.160, 262.285],
    ["M9", 36.160, 250.685], ["M9", 36.160, 253.585], ["M9", 36.160, 256.485], ["M9", 36.160, 259.385], ["M9", 36.160, 262.285],
    ["M9", 68.160, 250.685], ["M9", 68.160, 253.585], ["M9", 68.160, 256.485], ["M9", 68.160, 259.385], ["M9", 68.160, 262.285],
    ["M9", 76.160, 250.685], ["M9", 76.160, 253.585], ["M9", 76.160, 256.485], ["M9", 76.160, 259.385], ["M9", 76.160, 262.285],
    ["M9", 108.160, 250.685], ["M9", 108.160, 253.585], ["M9", 108.160, 256.485], ["M9", 108.160, 259.385], ["M9", 108.160, 262.285],
    ["M9", 116.160, 250.685], ["M9", 116.160, 253.585], ["M9", 116.160, 256.485], ["M9", 116.160, 259.385], ["M9", 116.160, 262.285],
    ["M9", 148.160, 250.685], ["M9", 148.160, 253.585], ["M9", 148.160, 256.485], ["M9", 148.160, 259.385], ["M9", 148.160, 262.285],
    ["M9", 156.160, 250.685], ["M9", 156.160, 253.585], ["M9", 156.160, 256.485], ["M9", 156.160, 259.385], ["M9", 156.160, 262.285],
    ["M9", 188.160, 250.685], ["M9", 188.160, 253.585], ["M9", 188.160, 256.485], ["M9", 188.160, 259.385], ["M9", 188.160, 262.285],
    ["M9", 196.160, 250.685], ["M9", 196.160, 253.585], ["M9", 196.160, 256.485], ["M9", 196.160, 259.385], ["M9", 196.160, 262.285],
    ["M9", 228.160, 250.685], ["M9", 228.160, 253.585], ["M9", 228.160, 256.485], ["M9", 228.160, 259.385], ["M9", 228.160, 262.285],
    ["M9", 236.160, 250.685], ["M9", 236.160, 253.585], ["M9", 236.160, 256.485], ["M9", 236.160, 259.385], ["M9", 236.160, 262.285],
    ["M9", 268.160, 250.685], ["M9", 268.160, 253.585], ["M9", 268.160, 256.485], ["M9", 268.160, 259.385], ["M9", 268.160, 262.285],
    ["M9", 276.160, 250.685], ["M9", 276.160, 253.585], ["M9", 276.160, 256.485], ["M9", 276.160, 259.385], ["M9", 276.160, 262.285],
    ["M9", 308.160, 250.685], ["M9", 308.160, 253.585], ["M9", 308.160, 256.485], ["M9", 308.160, 259.385], ["M9", 308.160, 262.285],
    ["M9", 316.160, 250.685], ["M9", 316.160, 253.585], ["M9", 316.160, 256.485], ["M9", 316.160, 259.385], ["M9", 316.160, 262.285],
    ["M9", 348.160, 250.685], ["M9", 348.160, 253.585], ["M9", 348.160, 256.485], ["M9", 348.160, 259.385], ["M9", 348.160, 262.285],
    ["M9", 356.160, 250.685], ["M9", 356.160, 253.585], ["M9", 356.160, 256.485], ["M9", 356.160, 259.385], ["M9", 356.160, 262.285],
]
