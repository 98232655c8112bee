include = "signoff/attn_part.limits.toml"
design = "designs/attn_part-eco.json"

# The patched RTL, synthesized as the frozen one is, is the netlist that the
# ECO'd layout must equal.
[files]
synth = "build/attn_part-eco/synth/attn_part.v"
def = "build/attn_part-eco/final/attn_part.def"
gds = "build/attn_part-eco/final/attn_part.gds"

# FROZEN LAYOUT
[frozen]
start = "build/attn_part/final/attn_part.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the variable-length change is a partition ECO that keeps the outline and every pin, so the engine top and its port budgets stand; the logic changes by design, and the cells that the patch removes are not listed here"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_part_shift.sdc"]

# PORT BUDGETS
# Those of the frozen partition (Partition implementation notes, Port
# budgets), since the top around it is the same.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.05, 0.475]
output_ns = [-0.025, 0.575]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.05, 0.95]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.05, 0.975]

[[timing.port]]
name = ["rst_n", "part_id*"]
modes = ["func"]
input_ns = [0.05, 0.7]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.05, 1.05]

[[timing.port]]
name = ["link_valid", "link_data*"]
modes = ["func"]
output_ns = [-0.1, 0.575]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.025, 0.9]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [-0.025, 4.0]

[[timing.port]]
name = ["link_valid", "link_data*"]
modes = ["shift"]
output_ns = [-0.1, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.05, 4.55]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [-0.025, 4.35]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN
# The ECO's new flops are scan flops too, each put into the chain of its
# nearest scan flop.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement; the ECO's flops are stitched into those chains on the routed database"

# POWER
[power]
workload = "+test=workload +case=length_workload"
# Liberty gives about 2.3 mW for a 256x128 SRAM, so each gets the top-up to
# the stated 3.5 mW; the register file's Liberty already exceeds 2.0 mW.
macro_mw.fakeram_256x128 = 1.2

# PARTITION BENCH
# The first release's runs, then the length cases, each on the partition
# index that the case is made for.
[[extra_bench]]
top = "attn_part_tb"
files = ["tests/unit/attn_part_tb.sv"]
plusargs = [
  "+case=workload_p5 +credit_delay=9 +stalls=1 +burst=1 +seed=5",
  "+case=mixed_p6 +credit_delay=3 +stalls=1 +seed=13",
  "+case=special_p3 +credit_delay=4 +burst=1 +seed=17",
  "+case=special_p7 +credit_delay=6 +stalls=1 +seed=19",
  "+case=sweep_p0 +credit_delay=5 +seed=23",
  "+case=sweep_p4 +credit_delay=2 +stalls=1 +seed=29",
  "+case=mixed_p6 +credit_delay=3 +credit_hold=100",
  "+case=length_bounds_p0 +credit_delay=4",
  "+case=length_bounds_p7 +credit_delay=5 +stalls=1 +seed=41",
  "+case=length_workload_p5 +credit_delay=9 +stalls=1 +burst=1 +seed=31",
  "+case=length_masked_p4 +credit_delay=4 +burst=1 +seed=37",
  "+case=length_masked_p6 +credit_delay=6 +stalls=1 +seed=43",
]

# ECO SIZE
# New and resized cells against the partition's cells before the ECO, which
# are those after it less the added and plus the removed ones.
[[goal]]
figure = "eco_cell_share_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3.0
