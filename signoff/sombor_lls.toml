include = "signoff/sombor_lls.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow/results/asap7/sombor_lls/base"
layout = "build/flow/results/asap7/sombor_lls/base/6_final.def"

[files]
synth = "$flow/1_2_yosys.v"
def = "$layout"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sombor_lls_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sombor_lls_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Ports that the locked budgets leave out
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
