include = "signoff/attn_engine.limits.toml"
design = "designs/attn_engine.json"
patience = 3

[files]
synth = "build/attn_engine/synth/attn_engine.v"
def = "build/attn_engine/final/attn_engine.def"
gds = "build/attn_engine/final/attn_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine_shift.sdc"]

# MACROS
[[macro]]
name = "attn_part"
lef = "build/attn_engine/views/attn_part.lef"
gds = "build/attn_part/final/attn_part.gds"
lib = { slow = "build/attn_engine/views/attn_part_slow.lib", typical = "build/attn_engine/views/attn_part_typical.lib", fast = "build/attn_engine/views/attn_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["u_part*/part_id"]
reason = "the partition index is tied off at the top and read only by the variable-length change"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first global placement"

# PORT BUDGETS OUTSIDE THEIR MODE
# The specification gives the stream and register ports budgets in the
# functional mode and the scan ports in the shift mode. The SDC of each mode
# keeps the other ports at the same budgets, which these entries state.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["q_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["kv_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
