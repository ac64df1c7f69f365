include = "signoff/bac_top.limits.toml"
design = "designs/bac_top.json"

# Slice views: the routed slice's hand-off views. A top built ahead of the
# slice's routing on its own provisional views is judged with
# -D slice_views=build/bac_top/slice_views.
[vars]
slice_views = "build/bac_slice/views"

[files]
synth = "build/bac_top/synth/1_2_yosys.v"
odb = "build/bac_top/6_final.odb"
gds = "build/bac_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bac_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bac_top_shift.sdc"]

# Drivers and loads of the ports, as the SDC sets them: the core's clock
# distribution drives clk, and every other port faces a neighbouring unit's
# repeater over a short wire.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The levels check reads the slice's own whole run from its out folder.
[[macro]]
name = "bac_slice"
lef = "$slice_views/bac_slice.lef"
gds = "build/bac_slice/6_final.gds"
report = "build/bac_slice/signoff_full/report.json"
lib = { slow = "$slice_views/bac_slice_ss.lib", typical = "$slice_views/bac_slice_tt.lib", fast = "$slice_views/bac_slice_ff.lib" }

# Slice k owns queues 1024k to 1024k + 1023, so the two upper bits of its
# channel's spill queue ID are fixed.
[[allow]]
what = "constant_output"
names = ["spill_queue[10]", "spill_queue[11]", "spill_queue[22]", "spill_queue[23]",
  "spill_queue[34]", "spill_queue[35]", "spill_queue[46]", "spill_queue[47]"]
reason = "each spill channel serves one slice, whose queue IDs share their two upper bits"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are 4-byte aligned byte addresses, and bits 1:0 are ignored"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 0 to 3 are stitched through the top's flops by location after global placement"

# Bumps on a 40 um lattice for each rail, VSS offset by 20 um both ways. Each
# bump feeds its M9 strap at three points under its 16 um pad. The lattice
# follows the die, and make top-bumps rewrites the map when the die moves.
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.08, 14.5], ["M9", 15.08, 20.5], ["M9", 15.08, 26.5], ["M9", 15.08, 54.5], ["M9", 15.08, 60.5],
  ["M9", 15.08, 66.5], ["M9", 15.08, 94.5], ["M9", 15.08, 100.5], ["M9", 15.08, 106.5], ["M9", 15.08, 134.5],
  ["M9", 15.08, 140.5], ["M9", 15.08, 146.5], ["M9", 55.08, 14.5], ["M9", 55.08, 20.5], ["M9", 55.08, 26.5],
  ["M9", 55.08, 54.5], ["M9", 55.08, 60.5], ["M9", 55.08, 66.5], ["M9", 55.08, 94.5], ["M9", 55.08, 100.5],
  ["M9", 55.08, 106.5], ["M9", 55.08, 134.5], ["M9", 55.08, 140.5], ["M9", 55.08, 146.5], ["M9", 95.08, 14.5],
  ["M9", 95.08, 20.5], ["M9", 95.08, 26.5], ["M9", 95.08, 54.5], ["M9", 95.08, 60.5], ["M9", 95.08, 66.5],
  ["M9", 95.08, 94.5], ["M9", 95.08, 100.5], ["M9", 95.08, 106.5], ["M9", 95.08, 134.5], ["M9", 95.08, 140.5],
  ["M9", 95.08, 146.5], ["M9", 135.08, 14.5], ["M9", 135.08, 20.5], ["M9", 135.08, 26.5], ["M9", 135.08, 54.5],
  ["M9", 135.08, 60.5], ["M9", 135.08, 66.5], ["M9", 135.08, 94.5], ["M9", 135.08, 100.5], ["M9", 135.08, 106.5],
  ["M9", 135.08, 134.5], ["M9", 135.08, 140.5], ["M9", 135.08, 146.5], ["M9", 175.08, 14.5], ["M9", 175.08, 20.5],
  ["M9", 175.08, 26.5], ["M9", 175.08, 54.5], ["M9", 175.08, 60.5], ["M9", 175.08, 66.5], ["M9", 175.08, 94.5],
  ["M9", 175.08, 100.5], ["M9", 175.08, 106.5], ["M9", 175.08, 134.5], ["M9", 175.08, 140.5], ["M9", 175.08, 146.5],
  ["M9", 215.08, 14.5], ["M9", 215.08, 20.5], ["M9", 215.08, 26.5], ["M9", 215.08, 54.5], ["M9", 215.08, 60.5],
  ["M9", 215.08, 66.5], ["M9", 215.08, 94.5], ["M9", 215.08, 100.5], ["M9", 215.08, 106.5], ["M9", 215.08, 134.5],
  ["M9", 215.08, 140.5], ["M9", 215.08, 146.5], ["M9", 235.08, 14.5], ["M9", 235.08, 20.5], ["M9", 235.08, 26.5],
  ["M9", 235.08, 54.5], ["M9", 235.08, 60.5], ["M9", 235.08, 66.5], ["M9", 235.08, 94.5], ["M9", 235.08, 100.5],
  ["M9", 235.08, 106.5], ["M9", 235.08, 134.5], ["M9", 235.08, 140.5], ["M9", 235.08, 146.5],
]
sources.VSS = [
  ["M9", 5.08, 6.5], ["M9", 5.08, 34.5], ["M9", 5.08, 40.5], ["M9", 5.08, 46.5], ["M9", 5.08, 74.5],
  ["M9", 5.08, 80.5], ["M9", 5.08, 86.5], ["M9", 5.08, 114.5], ["M9", 5.08, 120.5], ["M9", 5.08, 126.5],
  ["M9", 5.08, 154.5], ["M9", 45.08, 6.5], ["M9", 45.08, 34.5], ["M9", 45.08, 40.5], ["M9", 45.08, 46.5],
  ["M9", 45.08, 74.5], ["M9", 45.08, 80.5], ["M9", 45.08, 86.5], ["M9", 45.08, 114.5], ["M9", 45.08, 120.5],
  ["M9", 45.08, 126.5], ["M9", 45.08, 154.5], ["M9", 85.08, 6.5], ["M9", 85.08, 34.5], ["M9", 85.08, 40.5],
  ["M9", 85.08, 46.5], ["M9", 85.08, 74.5], ["M9", 85.08, 80.5], ["M9", 85.08, 86.5], ["M9", 85.08, 114.5],
  ["M9", 85.08, 120.5], ["M9", 85.08, 126.5], ["M9", 85.08, 154.5], ["M9", 125.08, 6.5], ["M9", 125.08, 34.5],
  ["M9", 125.08, 40.5], ["M9", 125.08, 46.5], ["M9", 125.08, 74.5], ["M9", 125.08, 80.5], ["M9", 125.08, 86.5],
  ["M9", 125.08, 114.5], ["M9", 125.08, 120.5], ["M9", 125.08, 126.5], ["M9", 125.08, 154.5], ["M9", 165.08, 6.5],
  ["M9", 165.08, 34.5], ["M9", 165.08, 40.5], ["M9", 165.08, 46.5], ["M9", 165.08, 74.5], ["M9", 165.08, 80.5],
  ["M9", 165.08, 86.5], ["M9", 165.08, 114.5], ["M9", 165.08, 120.5], ["M9", 165.08, 126.5], ["M9", 165.08, 154.5],
  ["M9", 205.08, 6.5], ["M9", 205.08, 34.5], ["M9", 205.08, 40.5], ["M9", 205.08, 46.5], ["M9", 205.08, 74.5],
  ["M9", 205.08, 80.5], ["M9", 205.08, 86.5], ["M9", 205.08, 114.5], ["M9", 205.08, 120.5], ["M9", 205.08, 126.5],
  ["M9", 205.08, 154.5], ["M9", 245.08, 6.5], ["M9", 245.08, 34.5], ["M9", 245.08, 40.5], ["M9", 245.08, 46.5],
  ["M9", 245.08, 74.5], ["M9", 245.08, 80.5], ["M9", 245.08, 86.5], ["M9", 245.08, 114.5], ["M9", 245.08, 120.5],
  ["M9", 245.08, 126.5], ["M9", 245.08, 154.5],
]
