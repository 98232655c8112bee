# Snohomish-ATTN engine top (attn_engine): the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the planned 15,000 top cells; partitions count at their own level

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each partition has 1.0

[routing]
top_layer = "M7"               # the top routes signals to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0               # asynchronous 100 MHz register port clock
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.040]

# PORTS
[[timing.port]]
name = ["q_*"]                 # query from the matrix engine, west edge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["kv_*"]                # KV fill from the cluster DMA, north edge
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["res_*"]               # result to the matrix engine, west edge
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]               # register port on reg_clk, south edge
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]              # scan access, south edge
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                   # drivers and loads of every port, clocks included
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "pass_cycles_8_lanes"  # cycles of one eight-context pass over 2,048 tokens, scaled to eight lanes
value = "bench_pass_cycles * bench_lanes / 8"
max = 16800

# OUTLINE
# Two rows of four 54% partitions, channels and the spine, fixed at RTL
# freeze (867.24 x 342.36 um die); the late change keeps it.
[[goal]]
figure = "die_area_um2"
max = 296910
