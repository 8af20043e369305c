include = "signoff/l1d_bank.limits.toml"
design = "designs/l1d_bank.json"

[files]
synth = "build/l1d_bank/synth/l1d_bank.v"
def = "build/l1d_bank/final/l1d_bank.def"
gds = "build/l1d_bank/final/l1d_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Port budgets (specification, Port budgets): the top takes each group's share of the bank-port
# cycle, and the hold budget is the top's least delay in both modes. The first entry of a mode
# holds every port to the loosest group, and each group's own entry tightens it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.100, 0.280]
output_ns = [0.015, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_p0_wdata*"
modes = ["func"]
input_ns = [0.030, 0.600]

[[timing.port]]
name = "req_p0_wmask*"
modes = ["func"]
input_ns = [0.030, 0.600]

[[timing.port]]
name = "req_p0_asid*"
modes = ["func"]
input_ns = [0.035, 0.725]

[[timing.port]]
name = "req_p0_line*"
modes = ["func"]
input_ns = [0.035, 0.725]

[[timing.port]]
name = "req_p0_store"
modes = ["func"]
input_ns = [0.045, 0.575]

[[timing.port]]
name = "req_p0_half"
modes = ["func"]
input_ns = [0.050, 0.680]

[[timing.port]]
name = "req_p0_id*"
modes = ["func"]
input_ns = [0.050, 0.680]

[[timing.port]]
name = "req_p1_*"
modes = ["func"]
input_ns = [0.065, 0.720]

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.100, 0.645]

[[timing.port]]
name = "req_port"
modes = ["func"]
input_ns = [0.095, 0.620]

[[timing.port]]
name = "req_replay"
modes = ["func"]
input_ns = [0.095, 0.640]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.000, 0.600]

[[timing.port]]
name = "req_replay_want*"
modes = ["func"]
output_ns = [0.000, 0.600]

[[timing.port]]
name = "rsp_data*"
modes = ["func"]
output_ns = [0.000, 0.770]

[[timing.port]]
name = "rsp_store"
modes = ["func"]
output_ns = [0.015, 0.805]

[[timing.port]]
name = "rsp_valid"
modes = ["func"]
output_ns = [0.005, 0.695]

[[timing.port]]
name = "rsp_id*"
modes = ["func"]
output_ns = [0.005, 0.695]

[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [0.055, 0.785]

[[timing.port]]
name = "fill_entry*"
modes = ["func"]
input_ns = [0.050, 0.790]

[[timing.port]]
name = "fill_pa*"
modes = ["func"]
input_ns = [0.050, 0.790]

[[timing.port]]
name = "fill_global"
modes = ["func"]
input_ns = [0.050, 0.790]

[[timing.port]]
name = "fill_valid"
modes = ["func"]
input_ns = [0.075, 0.625]

[[timing.port]]
name = "fill_kind*"
modes = ["func"]
input_ns = [0.055, 0.580]

[[timing.port]]
name = "fill_ready"
modes = ["func"]
output_ns = [0.000, 0.680]

[[timing.port]]
name = "fill_walk_done"
modes = ["func"]
output_ns = [0.000, 0.680]

[[timing.port]]
name = "mreq_ready"
modes = ["func"]
input_ns = [0.070, 0.615]

[[timing.port]]
name = "mreq_wdata*"
modes = ["func"]
output_ns = [0.000, 0.415]

[[timing.port]]
name = "mreq_wmask*"
modes = ["func"]
output_ns = [0.000, 0.415]

[[timing.port]]
name = "mreq_valid"
modes = ["func"]
output_ns = [0.000, 0.640]

[[timing.port]]
name = "mreq_store"
modes = ["func"]
output_ns = [0.000, 0.640]

[[timing.port]]
name = "mreq_entry*"
modes = ["func"]
output_ns = [0.000, 0.640]

[[timing.port]]
name = "mreq_asid*"
modes = ["func"]
output_ns = [0.000, 0.640]

[[timing.port]]
name = "mreq_addr*"
modes = ["func"]
output_ns = [0.000, 0.640]

[[timing.port]]
name = "mreq_drained"
modes = ["func"]
output_ns = [0.000, 0.640]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.045, 0.595]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.000, 0.600]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.280]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.000, 0.645]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.100, 4.000]
output_ns = [0.015, 4.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_p0_wdata*"
modes = ["shift"]
input_ns = [0.030, 4.000]

[[timing.port]]
name = "req_p0_wmask*"
modes = ["shift"]
input_ns = [0.030, 4.000]

[[timing.port]]
name = "req_p0_asid*"
modes = ["shift"]
input_ns = [0.035, 4.000]

[[timing.port]]
name = "req_p0_line*"
modes = ["shift"]
input_ns = [0.035, 4.000]

[[timing.port]]
name = "req_p0_store"
modes = ["shift"]
input_ns = [0.045, 4.000]

[[timing.port]]
name = "req_p0_half"
modes = ["shift"]
input_ns = [0.050, 4.000]

[[timing.port]]
name = "req_p0_id*"
modes = ["shift"]
input_ns = [0.050, 4.000]

[[timing.port]]
name = "req_p1_*"
modes = ["shift"]
input_ns = [0.065, 4.000]

[[timing.port]]
name = "req_valid"
modes = ["shift"]
input_ns = [0.100, 4.000]

[[timing.port]]
name = "req_port"
modes = ["shift"]
input_ns = [0.095, 4.000]

[[timing.port]]
name = "req_replay"
modes = ["shift"]
input_ns = [0.095, 4.000]

[[timing.port]]
name = "req_ready"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "req_replay_want*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "rsp_data*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "rsp_store"
modes = ["shift"]
output_ns = [0.015, 4.000]

[[timing.port]]
name = "rsp_valid"
modes = ["shift"]
output_ns = [0.005, 4.000]

[[timing.port]]
name = "rsp_id*"
modes = ["shift"]
output_ns = [0.005, 4.000]

[[timing.port]]
name = "fill_data*"
modes = ["shift"]
input_ns = [0.055, 4.000]

[[timing.port]]
name = "fill_entry*"
modes = ["shift"]
input_ns = [0.050, 4.000]

[[timing.port]]
name = "fill_pa*"
modes = ["shift"]
input_ns = [0.050, 4.000]

[[timing.port]]
name = "fill_global"
modes = ["shift"]
input_ns = [0.050, 4.000]

[[timing.port]]
name = "fill_valid"
modes = ["shift"]
input_ns = [0.075, 4.000]

[[timing.port]]
name = "fill_kind*"
modes = ["shift"]
input_ns = [0.055, 4.000]

[[timing.port]]
name = "fill_ready"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "fill_walk_done"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_ready"
modes = ["shift"]
input_ns = [0.070, 4.000]

[[timing.port]]
name = "mreq_wdata*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_wmask*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_valid"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_store"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_entry*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_asid*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_addr*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "mreq_drained"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.045, 4.000]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.000, 6.500]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 4.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.000, 4.000]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

[power]
mode = "func"
