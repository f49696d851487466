include = "signoff/acl_renc.limits.toml"
design = "designs/acl_renc.json"

[files]
synth = "build/acl_renc/results/asap7/acl_renc/base/1_2_yosys.v"
odb = "build/acl_renc/results/asap7/acl_renc/base/6_final.odb"
gds = "build/acl_renc/results/asap7/acl_renc/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_renc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_renc.shift.sdc"]

# Port budgets, the partition's own
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = ["cfg_wr", "cfg_rd", "cfg_addr*", "cfg_wdata*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["key_*", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Power at line rate, on the workload run's lookups only
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chained after synthesis, and the RTL ties scan_out low"
