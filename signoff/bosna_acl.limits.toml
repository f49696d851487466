# Bosna-ACL top level: the statement of work's targets (Targets, Size).
kind = "block"
kit = "asap7"
cells = 20000                      # top logic is estimated at 10,000 cells; the bar is twice that

[limits]
ir_drop_pct = 2.0                  # 3% per rail shared out: 2% in the top grid, 1% inside each partition

[routing]
top_layer = "M7"                   # top signals up to M7
top_supply_layer = "M9"            # M8 and M9 for power

# Core clock, 1.25 GHz at SS with 5% OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.024]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.024]

# Lookup request, 520 ps outside (65%)
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.52]

# Lookup result, 520 ps outside (65%)
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.52]

# APB, 4.5 ns outside
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift: ports on the north edge with the APB, held to the same 4.5 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput, one lookup per cycle: the workload run prints FIGURE lookups_per_cycle
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# Latency, request port to result port: every run that measures it prints FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# Outline at RTL freeze: the 4:3 rectangle around the partitions, 561.6 by 421.2 um
[[goal]]
figure = "die_area_um2"
max = 236600
