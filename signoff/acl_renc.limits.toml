# Bosna-ACL range-encoder partition: the statement of work's targets (Targets, Size).
kind = "block"
kit = "asap7"
cells = 42000                      # estimated at 21,000 cells; the bar is twice that

[limits]
ir_drop_pct = 1.0                  # 3% per rail shared out: 1% inside each partition, 2% in the top grid

[routing]
top_layer = "M6"                   # partitions route M1 to M6
top_supply_layer = "M6"

# Core clock, 1.25 GHz at SS with 5% OCV
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.024]

# Outline at RTL freeze: 58% starting utilization gives 108.9 by 41.0 um
[[goal]]
figure = "die_area_um2"
max = 4480
