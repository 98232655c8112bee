# PORT BUDGETS
# What the routed top takes on its side of each interface, plus at least
# 25 ps, in steps of 25 ps (Partition implementation notes, Port budgets).
# The first entry of each mode is the loosest; the named ones tighten it.
# The partition's configurations, before and after the ECO, include this
# file, since the top around the partition is the same.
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
