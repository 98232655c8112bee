include = ["signoff/attn_part.limits.toml", "signoff/attn_part.budgets.toml"]
design = "designs/attn_part.json"

[files]
synth = "build/attn_part/synth/attn_part.v"
def = "build/attn_part/final/attn_part.def"
gds = "build/attn_part/final/attn_part.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["part_id"]
reason = "the partition index is tied off at the top and read only by the variable-length change"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

# POWER
[power]
workload = "test=workload"
# Liberty gives about 2.3 mW for a 256x128 SRAM, so each gets the top-up to
# the stated 3.5 mW; the register file's Liberty already exceeds 2.0 mW.
macro_mw.fakeram_256x128 = 1.2

# PARTITION BENCH
# Drives the partition alone through its pins and compares every link word
# with the model's, so FP32 intermediates that the engine's BF16 results
# round away are checked too. The credit hold run starts passes with no
# credit left and compares their cycle counts.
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
]
