include = "signoff/bac_top.limits.toml"
design = "designs/bac_top.json"

# Slice views: the top's own views from the placed slice until the routed
# slice writes its hand-off views (-D slice_views=...).
[vars]
slice_views = "build/bac_top/slice_views"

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

[[macro]]
name = "bac_slice"
lef = "$slice_views/bac_slice.lef"
gds = "build/bac_slice/6_final.gds"
lib = { slow = "$slice_views/bac_slice_ss.lib", typical = "$slice_views/bac_slice_tt.lib", fast = "$slice_views/bac_slice_ff.lib" }

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 0 to 3 are stitched through the top's flops by location after global placement"

# Bumps on a 40 um lattice for each rail, VSS offset by 20 um both ways. Each
# bump feeds its M9 strap at three points under its 16 um pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 15.08, 5.0], ["M9", 15.08, 11.0], ["M9", 15.08, 39.0], ["M9", 15.08, 45.0], ["M9", 15.08, 51.0],
  ["M9", 15.08, 79.0], ["M9", 15.08, 85.0], ["M9", 15.08, 91.0], ["M9", 15.08, 119.0], ["M9", 15.08, 125.0],
  ["M9", 15.08, 131.0], ["M9", 15.08, 159.0], ["M9", 15.08, 165.0], ["M9", 55.08, 5.0], ["M9", 55.08, 11.0],
  ["M9", 55.08, 39.0], ["M9", 55.08, 45.0], ["M9", 55.08, 51.0], ["M9", 55.08, 79.0], ["M9", 55.08, 85.0],
  ["M9", 55.08, 91.0], ["M9", 55.08, 119.0], ["M9", 55.08, 125.0], ["M9", 55.08, 131.0], ["M9", 55.08, 159.0],
  ["M9", 55.08, 165.0], ["M9", 95.08, 5.0], ["M9", 95.08, 11.0], ["M9", 95.08, 39.0], ["M9", 95.08, 45.0],
  ["M9", 95.08, 51.0], ["M9", 95.08, 79.0], ["M9", 95.08, 85.0], ["M9", 95.08, 91.0], ["M9", 95.08, 119.0],
  ["M9", 95.08, 125.0], ["M9", 95.08, 131.0], ["M9", 95.08, 159.0], ["M9", 95.08, 165.0], ["M9", 135.08, 5.0],
  ["M9", 135.08, 11.0], ["M9", 135.08, 39.0], ["M9", 135.08, 45.0], ["M9", 135.08, 51.0], ["M9", 135.08, 79.0],
  ["M9", 135.08, 85.0], ["M9", 135.08, 91.0], ["M9", 135.08, 119.0], ["M9", 135.08, 125.0], ["M9", 135.08, 131.0],
  ["M9", 135.08, 159.0], ["M9", 135.08, 165.0], ["M9", 175.08, 5.0], ["M9", 175.08, 11.0], ["M9", 175.08, 39.0],
  ["M9", 175.08, 45.0], ["M9", 175.08, 51.0], ["M9", 175.08, 79.0], ["M9", 175.08, 85.0], ["M9", 175.08, 91.0],
  ["M9", 175.08, 119.0], ["M9", 175.08, 125.0], ["M9", 175.08, 131.0], ["M9", 175.08, 159.0], ["M9", 175.08, 165.0],
  ["M9", 215.08, 5.0], ["M9", 215.08, 11.0], ["M9", 215.08, 39.0], ["M9", 215.08, 45.0], ["M9", 215.08, 51.0],
  ["M9", 215.08, 79.0], ["M9", 215.08, 85.0], ["M9", 215.08, 91.0], ["M9", 215.08, 119.0], ["M9", 215.08, 125.0],
  ["M9", 215.08, 131.0], ["M9", 215.08, 159.0], ["M9", 215.08, 165.0], ["M9", 255.08, 5.0], ["M9", 255.08, 11.0],
  ["M9", 255.08, 39.0], ["M9", 255.08, 45.0], ["M9", 255.08, 51.0], ["M9", 255.08, 79.0], ["M9", 255.08, 85.0],
  ["M9", 255.08, 91.0], ["M9", 255.08, 119.0], ["M9", 255.08, 125.0], ["M9", 255.08, 131.0], ["M9", 255.08, 159.0],
  ["M9", 255.08, 165.0],
]
sources.VSS = [
  ["M9", 5.08, 19.0], ["M9", 5.08, 25.0], ["M9", 5.08, 31.0], ["M9", 5.08, 59.0], ["M9", 5.08, 65.0],
  ["M9", 5.08, 71.0], ["M9", 5.08, 99.0], ["M9", 5.08, 105.0], ["M9", 5.08, 111.0], ["M9", 5.08, 139.0],
  ["M9", 5.08, 145.0], ["M9", 5.08, 151.0], ["M9", 45.08, 19.0], ["M9", 45.08, 25.0], ["M9", 45.08, 31.0],
  ["M9", 45.08, 59.0], ["M9", 45.08, 65.0], ["M9", 45.08, 71.0], ["M9", 45.08, 99.0], ["M9", 45.08, 105.0],
  ["M9", 45.08, 111.0], ["M9", 45.08, 139.0], ["M9", 45.08, 145.0], ["M9", 45.08, 151.0], ["M9", 85.08, 19.0],
  ["M9", 85.08, 25.0], ["M9", 85.08, 31.0], ["M9", 85.08, 59.0], ["M9", 85.08, 65.0], ["M9", 85.08, 71.0],
  ["M9", 85.08, 99.0], ["M9", 85.08, 105.0], ["M9", 85.08, 111.0], ["M9", 85.08, 139.0], ["M9", 85.08, 145.0],
  ["M9", 85.08, 151.0], ["M9", 125.08, 19.0], ["M9", 125.08, 25.0], ["M9", 125.08, 31.0], ["M9", 125.08, 59.0],
  ["M9", 125.08, 65.0], ["M9", 125.08, 71.0], ["M9", 125.08, 99.0], ["M9", 125.08, 105.0], ["M9", 125.08, 111.0],
  ["M9", 125.08, 139.0], ["M9", 125.08, 145.0], ["M9", 125.08, 151.0], ["M9", 165.08, 19.0], ["M9", 165.08, 25.0],
  ["M9", 165.08, 31.0], ["M9", 165.08, 59.0], ["M9", 165.08, 65.0], ["M9", 165.08, 71.0], ["M9", 165.08, 99.0],
  ["M9", 165.08, 105.0], ["M9", 165.08, 111.0], ["M9", 165.08, 139.0], ["M9", 165.08, 145.0], ["M9", 165.08, 151.0],
  ["M9", 205.08, 19.0], ["M9", 205.08, 25.0], ["M9", 205.08, 31.0], ["M9", 205.08, 59.0], ["M9", 205.08, 65.0],
  ["M9", 205.08, 71.0], ["M9", 205.08, 99.0], ["M9", 205.08, 105.0], ["M9", 205.08, 111.0], ["M9", 205.08, 139.0],
  ["M9", 205.08, 145.0], ["M9", 205.08, 151.0], ["M9", 245.08, 19.0], ["M9", 245.08, 25.0], ["M9", 245.08, 31.0],
  ["M9", 245.08, 59.0], ["M9", 245.08, 65.0], ["M9", 245.08, 71.0], ["M9", 245.08, 99.0], ["M9", 245.08, 105.0],
  ["M9", 245.08, 111.0], ["M9", 245.08, 139.0], ["M9", 245.08, 145.0], ["M9", 245.08, 151.0],
]
