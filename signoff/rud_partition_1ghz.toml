include = ["signoff/rud_partition_1ghz.limits.toml", "signoff/rud_partition_1ghz.sources.toml"]
design = "build/1ghz/designs/rud_partition.json"

[files]
synth = "build/1ghz/rud_partition/synth/synth.v"
def = "build/1ghz/rud_partition/final/final.def"
gds = "build/1ghz/rud_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rud_partition_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rud_partition_1ghz_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# POWER
# The partition's grid is fed where the top's M7 straps cross its M6 supply pins, the points in
# signoff/rud_partition_1ghz.sources.toml.
# Each SRAM counts 3 mW in all at 900 MHz, so 3.33 mW at 1 GHz. Its Liberty view gives 2.61 mW in
# the workload at 900 MHz (2.43 internal, 0.05 switching, 0.13 leakage at TT), and 2.88 mW at 1 GHz,
# where the internal and switching parts scale with the clock (run 017), so 0.45 mW is added to each.
[power]
macro_mw.fakeram_256x64 = 0.45

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port is part of the partition's interface, and no test logic inside the partition uses it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# PORT BUDGETS
# The top registers every partition port within 200 um of its pin, and the
# partition registers it beside the pin, so the top keeps 65% of the cycle (650 ps) and
# the partition 35% (350 ps), the 900 MHz grade's split; constraints/rud_partition_1ghz_func.sdc
# derives the figures.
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
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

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

# FAULTS
# A fault's copy of the project leaves out built files of over 1 MB once the project is over 3 GB,
# so each fault names its run's vectors.
#
# The APB bridge answers a core-side read in a short core reset at once and without an error. The
# resets run's core-side reads set up just after a short core reset must fail on it.
[[fault]]
patch = "tests/faults/core_read_without_error.patch"
fails = "bench:run/test=resets"
needs = ["build/cases/resets/*"]

# The correlator's sat16 lets an 18-bit value from 32,768 to 65,535 through unsaturated. The pilots
# run's references rotated above full scale, and its tone weight of 2^15 at tone index -2048, must
# fail on it.
[[fault]]
patch = "tests/faults/correlator_positive_saturation.patch"
fails = "bench:run/test=pilots"
needs = ["build/cases/pilots/*"]
