include = "signoff/bac_top_eco.limits.toml"
design = "designs/bac_top_eco.json"

# The ECO'd top: the frozen top's final database with the error counter
# change applied by the ECO stages. Its RTL and bench are the patched copy.
[vars]
slice_views = "build/bac_slice/views"

[files]
synth = "build/bac_top_eco/synth/1_2_yosys.v"
odb = "build/bac_top_eco/6_final.odb"
gds = "build/bac_top_eco/6_final.gds"

# The ECO edits the frozen top's final database. Its goals are derived in
# the plan, section Error counter ECO, from the change's size: 248 cells and
# the 575 nets that they touch, and about 28 neighbouring nets cleared for
# each new cell, as in the frozen top's own ECO rounds.
[frozen]
start = "build/bac_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.reg_ack$_SDFF_PP0_",
  "u_return.dec_valid[0]$_SDFF_PP0_",
  "u_return.dec_valid[1]$_SDFF_PP0_",
  "u_return.dec_valid[2]$_SDFF_PP0_",
  "u_return.dec_valid[3]$_SDFF_PP0_",
  "u_return.spill_valid[0]$_SDFF_PP0_",
  "u_return.spill_valid[1]$_SDFF_PP0_",
  "u_return.spill_valid[2]$_SDFF_PP0_",
  "u_return.spill_valid[3]$_SDFF_PP0_",
]
reason = "the error counter change and the reset entry and pool limit repairs are one ECO on the routed top, release 1.1; the nine flops excepted from the clock tree move from the return and register gates' leaves to ungated leaves, so that they clear at the first edge of reset (DR-45)"

[[goal]]
figure = "cells_added"
max = 310

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7600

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
# bump feeds every M9 strap of its net under its 16 um pad at three points. The lattice
# follows the die, and the bump map is bac_top's, which make top-bumps writes.
[power]
mode = "func"
sources.VDD = [
  ["M9", 5.08, 14.5], ["M9", 5.08, 20.5], ["M9", 5.08, 26.5], ["M9", 11.08, 14.5], ["M9", 11.08, 20.5],
  ["M9", 11.08, 26.5], ["M9", 5.08, 54.5], ["M9", 5.08, 60.5], ["M9", 5.08, 66.5], ["M9", 11.08, 54.5],
  ["M9", 11.08, 60.5], ["M9", 11.08, 66.5], ["M9", 5.08, 94.5], ["M9", 5.08, 100.5], ["M9", 5.08, 106.5],
  ["M9", 11.08, 94.5], ["M9", 11.08, 100.5], ["M9", 11.08, 106.5], ["M9", 5.08, 134.5], ["M9", 5.08, 140.5],
  ["M9", 5.08, 146.5], ["M9", 11.08, 134.5], ["M9", 11.08, 140.5], ["M9", 11.08, 146.5], ["M9", 41.08, 14.5],
  ["M9", 41.08, 20.5], ["M9", 41.08, 26.5], ["M9", 47.08, 14.5], ["M9", 47.08, 20.5], ["M9", 47.08, 26.5],
  ["M9", 41.08, 54.5], ["M9", 41.08, 60.5], ["M9", 41.08, 66.5], ["M9", 47.08, 54.5], ["M9", 47.08, 60.5],
  ["M9", 47.08, 66.5], ["M9", 41.08, 94.5], ["M9", 41.08, 100.5], ["M9", 41.08, 106.5], ["M9", 47.08, 94.5],
  ["M9", 47.08, 100.5], ["M9", 47.08, 106.5], ["M9", 41.08, 134.5], ["M9", 41.08, 140.5], ["M9", 41.08, 146.5],
  ["M9", 47.08, 134.5], ["M9", 47.08, 140.5], ["M9", 47.08, 146.5], ["M9", 83.08, 14.5], ["M9", 83.08, 20.5],
  ["M9", 83.08, 26.5], ["M9", 89.08, 14.5], ["M9", 89.08, 20.5], ["M9", 89.08, 26.5], ["M9", 83.08, 54.5],
  ["M9", 83.08, 60.5], ["M9", 83.08, 66.5], ["M9", 89.08, 54.5], ["M9", 89.08, 60.5], ["M9", 89.08, 66.5],
  ["M9", 83.08, 94.5], ["M9", 83.08, 100.5], ["M9", 83.08, 106.5], ["M9", 89.08, 94.5], ["M9", 89.08, 100.5],
  ["M9", 89.08, 106.5], ["M9", 83.08, 134.5], ["M9", 83.08, 140.5], ["M9", 83.08, 146.5], ["M9", 89.08, 134.5],
  ["M9", 89.08, 140.5], ["M9", 89.08, 146.5], ["M9", 119.08, 14.5], ["M9", 119.08, 20.5], ["M9", 119.08, 26.5],
  ["M9", 125.08, 14.5], ["M9", 125.08, 20.5], ["M9", 125.08, 26.5], ["M9", 131.08, 14.5], ["M9", 131.08, 20.5],
  ["M9", 131.08, 26.5], ["M9", 119.08, 54.5], ["M9", 119.08, 60.5], ["M9", 119.08, 66.5], ["M9", 125.08, 54.5],
  ["M9", 125.08, 60.5], ["M9", 125.08, 66.5], ["M9", 131.08, 54.5], ["M9", 131.08, 60.5], ["M9", 131.08, 66.5],
  ["M9", 119.08, 94.5], ["M9", 119.08, 100.5], ["M9", 119.08, 106.5], ["M9", 125.08, 94.5], ["M9", 125.08, 100.5],
  ["M9", 125.08, 106.5], ["M9", 131.08, 94.5], ["M9", 131.08, 100.5], ["M9", 131.08, 106.5], ["M9", 119.08, 134.5],
  ["M9", 119.08, 140.5], ["M9", 119.08, 146.5], ["M9", 125.08, 134.5], ["M9", 125.08, 140.5], ["M9", 125.08, 146.5],
  ["M9", 131.08, 134.5], ["M9", 131.08, 140.5], ["M9", 131.08, 146.5], ["M9", 161.08, 14.5], ["M9", 161.08, 20.5],
  ["M9", 161.08, 26.5], ["M9", 167.08, 14.5], ["M9", 167.08, 20.5], ["M9", 167.08, 26.5], ["M9", 161.08, 54.5],
  ["M9", 161.08, 60.5], ["M9", 161.08, 66.5], ["M9", 167.08, 54.5], ["M9", 167.08, 60.5], ["M9", 167.08, 66.5],
  ["M9", 161.08, 94.5], ["M9", 161.08, 100.5], ["M9", 161.08, 106.5], ["M9", 167.08, 94.5], ["M9", 167.08, 100.5],
  ["M9", 167.08, 106.5], ["M9", 161.08, 134.5], ["M9", 161.08, 140.5], ["M9", 161.08, 146.5], ["M9", 167.08, 134.5],
  ["M9", 167.08, 140.5], ["M9", 167.08, 146.5], ["M9", 203.08, 14.5], ["M9", 203.08, 20.5], ["M9", 203.08, 26.5],
  ["M9", 209.08, 14.5], ["M9", 209.08, 20.5], ["M9", 209.08, 26.5], ["M9", 203.08, 54.5], ["M9", 203.08, 60.5],
  ["M9", 203.08, 66.5], ["M9", 209.08, 54.5], ["M9", 209.08, 60.5], ["M9", 209.08, 66.5], ["M9", 203.08, 94.5],
  ["M9", 203.08, 100.5], ["M9", 203.08, 106.5], ["M9", 209.08, 94.5], ["M9", 209.08, 100.5], ["M9", 209.08, 106.5],
  ["M9", 203.08, 134.5], ["M9", 203.08, 140.5], ["M9", 203.08, 146.5], ["M9", 209.08, 134.5], ["M9", 209.08, 140.5],
  ["M9", 209.08, 146.5], ["M9", 239.08, 14.5], ["M9", 239.08, 20.5], ["M9", 239.08, 26.5], ["M9", 245.08, 14.5],
  ["M9", 245.08, 20.5], ["M9", 245.08, 26.5], ["M9", 239.08, 54.5], ["M9", 239.08, 60.5], ["M9", 239.08, 66.5],
  ["M9", 245.08, 54.5], ["M9", 245.08, 60.5], ["M9", 245.08, 66.5], ["M9", 239.08, 94.5], ["M9", 239.08, 100.5],
  ["M9", 239.08, 106.5], ["M9", 245.08, 94.5], ["M9", 245.08, 100.5], ["M9", 245.08, 106.5], ["M9", 239.08, 134.5],
  ["M9", 239.08, 140.5], ["M9", 239.08, 146.5], ["M9", 245.08, 134.5], ["M9", 245.08, 140.5], ["M9", 245.08, 146.5],
]
sources.VSS = [
  ["M9", 20.08, 6.5], ["M9", 26.08, 6.5], ["M9", 20.08, 34.5], ["M9", 20.08, 40.5], ["M9", 20.08, 46.5],
  ["M9", 26.08, 34.5], ["M9", 26.08, 40.5], ["M9", 26.08, 46.5], ["M9", 20.08, 74.5], ["M9", 20.08, 80.5],
  ["M9", 20.08, 86.5], ["M9", 26.08, 74.5], ["M9", 26.08, 80.5], ["M9", 26.08, 86.5], ["M9", 20.08, 114.5],
  ["M9", 20.08, 120.5], ["M9", 20.08, 126.5], ["M9", 26.08, 114.5], ["M9", 26.08, 120.5], ["M9", 26.08, 126.5],
  ["M9", 20.08, 154.5], ["M9", 26.08, 154.5], ["M9", 62.08, 6.5], ["M9", 68.08, 6.5], ["M9", 62.08, 34.5],
  ["M9", 62.08, 40.5], ["M9", 62.08, 46.5], ["M9", 68.08, 34.5], ["M9", 68.08, 40.5], ["M9", 68.08, 46.5],
  ["M9", 62.08, 74.5], ["M9", 62.08, 80.5], ["M9", 62.08, 86.5], ["M9", 68.08, 74.5], ["M9", 68.08, 80.5],
  ["M9", 68.08, 86.5], ["M9", 62.08, 114.5], ["M9", 62.08, 120.5], ["M9", 62.08, 126.5], ["M9", 68.08, 114.5],
  ["M9", 68.08, 120.5], ["M9", 68.08, 126.5], ["M9", 62.08, 154.5], ["M9", 68.08, 154.5], ["M9", 98.08, 6.5],
  ["M9", 104.08, 6.5], ["M9", 110.08, 6.5], ["M9", 98.08, 34.5], ["M9", 98.08, 40.5], ["M9", 98.08, 46.5],
  ["M9", 104.08, 34.5], ["M9", 104.08, 40.5], ["M9", 104.08, 46.5], ["M9", 110.08, 34.5], ["M9", 110.08, 40.5],
  ["M9", 110.08, 46.5], ["M9", 98.08, 74.5], ["M9", 98.08, 80.5], ["M9", 98.08, 86.5], ["M9", 104.08, 74.5],
  ["M9", 104.08, 80.5], ["M9", 104.08, 86.5], ["M9", 110.08, 74.5], ["M9", 110.08, 80.5], ["M9", 110.08, 86.5],
  ["M9", 98.08, 114.5], ["M9", 98.08, 120.5], ["M9", 98.08, 126.5], ["M9", 104.08, 114.5], ["M9", 104.08, 120.5],
  ["M9", 104.08, 126.5], ["M9", 110.08, 114.5], ["M9", 110.08, 120.5], ["M9", 110.08, 126.5], ["M9", 98.08, 154.5],
  ["M9", 104.08, 154.5], ["M9", 110.08, 154.5], ["M9", 140.08, 6.5], ["M9", 146.08, 6.5], ["M9", 140.08, 34.5],
  ["M9", 140.08, 40.5], ["M9", 140.08, 46.5], ["M9", 146.08, 34.5], ["M9", 146.08, 40.5], ["M9", 146.08, 46.5],
  ["M9", 140.08, 74.5], ["M9", 140.08, 80.5], ["M9", 140.08, 86.5], ["M9", 146.08, 74.5], ["M9", 146.08, 80.5],
  ["M9", 146.08, 86.5], ["M9", 140.08, 114.5], ["M9", 140.08, 120.5], ["M9", 140.08, 126.5], ["M9", 146.08, 114.5],
  ["M9", 146.08, 120.5], ["M9", 146.08, 126.5], ["M9", 140.08, 154.5], ["M9", 146.08, 154.5], ["M9", 182.08, 6.5],
  ["M9", 188.08, 6.5], ["M9", 182.08, 34.5], ["M9", 182.08, 40.5], ["M9", 182.08, 46.5], ["M9", 188.08, 34.5],
  ["M9", 188.08, 40.5], ["M9", 188.08, 46.5], ["M9", 182.08, 74.5], ["M9", 182.08, 80.5], ["M9", 182.08, 86.5],
  ["M9", 188.08, 74.5], ["M9", 188.08, 80.5], ["M9", 188.08, 86.5], ["M9", 182.08, 114.5], ["M9", 182.08, 120.5],
  ["M9", 182.08, 126.5], ["M9", 188.08, 114.5], ["M9", 188.08, 120.5], ["M9", 188.08, 126.5], ["M9", 182.08, 154.5],
  ["M9", 188.08, 154.5], ["M9", 218.08, 6.5], ["M9", 224.08, 6.5], ["M9", 230.08, 6.5], ["M9", 218.08, 34.5],
  ["M9", 218.08, 40.5], ["M9", 218.08, 46.5], ["M9", 224.08, 34.5], ["M9", 224.08, 40.5], ["M9", 224.08, 46.5],
  ["M9", 230.08, 34.5], ["M9", 230.08, 40.5], ["M9", 230.08, 46.5], ["M9", 218.08, 74.5], ["M9", 218.08, 80.5],
  ["M9", 218.08, 86.5], ["M9", 224.08, 74.5], ["M9", 224.08, 80.5], ["M9", 224.08, 86.5], ["M9", 230.08, 74.5],
  ["M9", 230.08, 80.5], ["M9", 230.08, 86.5], ["M9", 218.08, 114.5], ["M9", 218.08, 120.5], ["M9", 218.08, 126.5],
  ["M9", 224.08, 114.5], ["M9", 224.08, 120.5], ["M9", 224.08, 126.5], ["M9", 230.08, 114.5], ["M9", 230.08, 120.5],
  ["M9", 230.08, 126.5], ["M9", 218.08, 154.5], ["M9", 224.08, 154.5], ["M9", 230.08, 154.5],
]
