include = ["signoff/attn_part.limits.toml", "signoff/attn_part.budgets.toml"]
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
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the variable-length change is a partition ECO that keeps the outline, every pin and the place of every cell that it does not remove (the macros among them), so the engine top and its port budgets stand; the logic changes by design, and the cells listed under except are the ones that the ECO's edit list removes from the old logic cones"
# The ECO's edit list (build/attn_part-eco/patch/edits.tcl) names these cells
# in its eco_remove lines.
except = [
  "_29268_", "_29272_", "_29307_", "_29342_", "_29343_", "_29377_", "_29482_",
  "_29516_", "_29517_", "_30816_", "_30819_", "_30820_", "_30821_", "_30823_",
  "_30826_", "_30827_", "_30828_", "_30829_", "_43402_", "_43403_", "_43469_",
  "_43470_", "_43474_", "_43475_", "_43478_", "_43479_", "_43480_", "_43481_",
  "_43482_", "_43483_", "_43484_", "_43490_", "_43491_", "_43494_", "_43495_",
  "_43500_", "_43501_", "_43534_", "_43535_", "_43536_", "_43537_", "_43538_",
  "_43539_", "_43540_", "rebuffer135", "rebuffer136", "rebuffer137",
  "rebuffer138", "rebuffer139", "rebuffer140", "rebuffer141", "rebuffer142",
  "rebuffer395", "rebuffer754", "rebuffer755", "rebuffer757", "rebuffer758",
  "rebuffer759", "rebuffer760", "rebuffer761", "rebuffer763", "rebuffer1975"
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_part_shift.sdc"]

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
