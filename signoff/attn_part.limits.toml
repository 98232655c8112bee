# Snohomish-ATTN partition (attn_part): the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M6"               # partitions route on M1-M6
top_supply_layer = "M6"        # M7 belongs to the top

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.040]

# OUTLINE
# The 3:2 partition at 54% starting utilization, fixed at RTL freeze
# (214.65 x 143.10 um die); the late change keeps it.
[[goal]]
figure = "die_area_um2"
max = 30717
