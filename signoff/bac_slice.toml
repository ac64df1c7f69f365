include = "signoff/bac_slice.limits.toml"
design = "designs/bac_slice.json"

[files]
synth = "build/bac_slice/synth/1_2_yosys.v"
odb = "build/bac_slice/6_final.odb"
gds = "build/bac_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bac_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bac_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The slice is tested inside the top's bench, whose configuration banks are
# built from this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement and are stitched into two chains by location"

# Both sides of every slice bus are registered. The budgets cover the far
# slices, whose buses run about 200 um along the spine and the vertical
# channel, and the near ones, whose registers sit next to the top's.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [-0.025, 0.260]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [-0.025, 0.260]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.025, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 12
