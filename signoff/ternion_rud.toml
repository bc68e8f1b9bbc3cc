include = "signoff/ternion_rud.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ternion_rud/synth/synth.v"
def = "build/ternion_rud/final/final.def"
gds = "build/ternion_rud/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ternion_rud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ternion_rud_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rud_partition"
lef = "build/rud_partition/views/rud_partition.lef"
gds = "build/rud_partition/final/final.gds"
lib = { slow = "build/rud_partition/views/rud_partition_slow.lib", fast = "build/rud_partition/views/rud_partition_fast.lib", typical = "build/rud_partition/views/rud_partition_typical.lib" }

# POWER
# The chip's M8 grid feeds every M7 strap, which are the top's supply pins, so the grid is fed
# over its pins as by default. Each SRAM counts 3 mW.
[power]
macro_mw.fakeram_256x64 = 3.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# PORT BUDGETS IN SHIFT MODE
# The functional budgets are the specification's (signoff/ternion_rud.limits.toml);
# shift mode keeps the same budgets on the functional ports.
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "pilot_ref_*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "sig_*"
modes = ["shift"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "eq_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
