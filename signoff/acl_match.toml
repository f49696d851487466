include = "signoff/acl_match.limits.toml"
design = "designs/acl_match.json"

[files]
synth = "build/acl_match/results/asap7/acl_match/base/1_2_yosys.v"
odb = "build/acl_match/results/asap7/acl_match/base/6_final.odb"
gds = "build/acl_match/results/asap7/acl_match/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acl_match.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_match.shift.sdc"]

# Port budgets, the partition's own: 60% of the period outside
[[timing.port]]
name = ["key_*", "upd_wr", "upd_addr*", "upd_wdata*", "upd_op*", "upd_start", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["hit_*", "upd_busy"]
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

# Slice SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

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

# Partition bench for the busy guards, which the top's bridge never lets a
# start or an operand write reach
[[extra_bench]]
top = "acl_match_busy_tb"
files = ["tb/acl_match_busy_tb.sv"]
plusargs = ["+seed=1"]
