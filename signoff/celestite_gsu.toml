include = "signoff/celestite_gsu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/celestite_gsu/1_synth.v"
def = "build/celestite_gsu/6_final.def"
gds = "build/celestite_gsu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/celestite_gsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/celestite_gsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/gsu_sim_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/gsu_sim_pkg.sv", "rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow after the floorplan"

# ports that the specification's budgets leave out
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
