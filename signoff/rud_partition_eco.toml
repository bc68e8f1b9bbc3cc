include = ["signoff/rud_partition.limits.toml", "signoff/rud_partition.sources.toml"]
design = "build/eco/pilot_gating/rud_partition.json"

[vars]
base = "build/rud_partition/final"

[files]
synth = "build/eco/pilot_gating/synth/synth.v"
def = "build/eco/pilot_gating/final/final.def"
gds = "build/eco/pilot_gating/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rud_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rud_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# POWER
# As for the base partition: the grid is fed at the points of signoff/rud_partition.sources.toml,
# and each SRAM counts 3 mW, 0.39 mW more than its Liberty view gives in the workload.
[power]
macro_mw.fakeram_256x64 = 0.39

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port is part of the partition's interface, and no test logic inside the partition uses it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and the ECO's flops join those chains"

# FROZEN BASE
# The ECO starts from the base partition's routed layout and keeps its ports, pins, outline,
# placement and clock tree. The ECO's ten flops are new sinks of existing clock leaf nets.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.pilot_threshold*", "u_correlator.product_gated*"]
reason = "the pilot gating flops join existing clock leaf nets, with no new clock buffer"

# CELL BUDGET
# At most 250 cells added or moved in the partition master.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_moved"
max = 250

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

# PORT BUDGETS
# As for the base partition, whose configuration derives them.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
