include = "signoff/celestite_gsu.limits.toml"
design = "design.json"
patience = 3

# the layout judged: the routed database after the block's engineering change, or the routed one for the run
# whose parasitics the change reads (-D layout=6_final)
[vars]
layout = "7_eco"

[files]
synth = "build/celestite_gsu/1_synth.v"
def = "build/celestite_gsu/$layout.def"
gds = "build/celestite_gsu/$layout.gds"

# the start is release 1.6's final layout, rebuilt from its commit, and the block's outside is kept
[frozen]
start = "build/release_1_6/celestite_gsu/7_eco.def"
keep = ["pins", "pin_order", "outline"]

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

[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# bump array at the alignment that gave the highest drop in the project's own sweep (run record: Bump alignment for static IR drop)
sources.VDD = [
  ["M9", 50.010, 26.160],
  ["M9", 50.010, 30.160],
  ["M9", 50.010, 34.160],
  ["M9", 50.010, 38.160],
  ["M9", 43.760, 26.160],
  ["M9", 43.760, 30.160],
  ["M9", 43.760, 34.160],
  ["M9", 43.760, 38.160],
  ["M9", 37.510, 26.160],
  ["M9", 37.510, 30.160],
  ["M9", 37.510, 34.160],
  ["M9", 37.510, 38.160],
  ["M9", 100.010, 76.160],
  ["M9", 100.010, 80.160],
  ["M9", 100.010, 84.160],
  ["M9", 100.010, 88.160],
  ["M9", 93.760, 76.160],
  ["M9", 93.760, 80.160],
  ["M9", 93.760, 84.160],
  ["M9", 93.760, 88.160],
  ["M9", 87.510, 76.160],
  ["M9", 87.510, 80.160],
  ["M9", 87.510, 84.160],
  ["M9", 87.510, 88.160],
  ["M9", 150.010, 26.160],
  ["M9", 150.010, 30.160],
  ["M9", 150.010, 34.160],
  ["M9", 150.010, 38.160],
  ["M9", 143.760, 26.160],
  ["M9", 143.760, 30.160],
  ["M9", 143.760, 34.160],
  ["M9", 143.760, 38.160],
  ["M9", 137.510, 26.160],
  ["M9", 137.510, 30.160],
  ["M9", 137.510, 34.160],
  ["M9", 137.510, 38.160],
]
sources.VSS = [
  ["M9", 47.410, 76.160],
  ["M9", 47.410, 80.160],
  ["M9", 47.410, 84.160],
  ["M9", 47.410, 88.160],
  ["M9", 41.160, 76.160],
  ["M9", 41.160, 80.160],
  ["M9", 41.160, 84.160],
  ["M9", 41.160, 88.160],
  ["M9", 34.910, 76.160],
  ["M9", 34.910, 80.160],
  ["M9", 34.910, 84.160],
  ["M9", 34.910, 88.160],
  ["M9", 97.410, 26.160],
  ["M9", 97.410, 30.160],
  ["M9", 97.410, 34.160],
  ["M9", 97.410, 38.160],
  ["M9", 91.160, 26.160],
  ["M9", 91.160, 30.160],
  ["M9", 91.160, 34.160],
  ["M9", 91.160, 38.160],
  ["M9", 84.910, 26.160],
  ["M9", 84.910, 30.160],
  ["M9", 84.910, 34.160],
  ["M9", 84.910, 38.160],
  ["M9", 147.410, 76.160],
  ["M9", 147.410, 80.160],
  ["M9", 147.410, 84.160],
  ["M9", 147.410, 88.160],
  ["M9", 141.160, 76.160],
  ["M9", 141.160, 80.160],
  ["M9", 141.160, 84.160],
  ["M9", 141.160, 88.160],
  ["M9", 134.910, 76.160],
  ["M9", 134.910, 80.160],
  ["M9", 134.910, 84.160],
  ["M9", 134.910, 88.160],
]

[[allow]]
what = "constant_output"
names = ["st_req_be[0]", "st_req_be[1]", "st_req_be[2]", "st_req_be[3]"]
reason = "the low four byte enables of a store are set for both element widths"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, and no register field lies above bit 3 of a write"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_regs.acknowledge", "u_apb.u_slave.request"]
reason = "four-phase request and acknowledge of the APB bridge, each level held until the other side answers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset.release_stage"]
reason = "an outside reset, asserted asynchronously and released through the synchronizer of its domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.release_stage", "u_apb.u_slave.u_core_reset_sync.release_stage"]
reason = "an outside reset, released through a synchronizer on core_clk, and on apb_clk for the bridge's view of the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.response_data", "u_apb.u_regs.response_error"]
to = ["u_apb.u_slave.prdata", "u_apb.u_slave.pslverr"]
reason = "held while the acknowledge is high, and taken on apb_clk only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.request_write", "u_apb.u_slave.request_data", "u_apb.u_slave.request_addr"]
to = ["u_apb.u_regs.access_write", "u_apb.u_regs.access_data", "u_apb.u_regs.access_addr"]
reason = "held while the request is high, and taken on core_clk only once the synchronized request is seen"

# faults planted in the logic that release 1.3 changed, each of which the bench must catch
[[fault]]
patch = "tests/faults/load_head_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/load_kill_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/store_row_waits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/writeback_row_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/writeback_read_no_room.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fault_count_cut.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/writeback_lowest.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/writeback_pointer_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_old.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/test_mode_outside_reset.patch"
fails = "bench"
