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
