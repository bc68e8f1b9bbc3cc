include = "signoff/ternion_rud_1ghz.limits.toml"
design = "build/1ghz/designs/ternion_rud.json"
patience = 4

[files]
synth = "build/1ghz/ternion_rud/synth/synth.v"
def = "build/1ghz/ternion_rud/final/final.def"
gds = "build/1ghz/ternion_rud/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ternion_rud_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ternion_rud_1ghz_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rud_partition"
lef = "build/1ghz/rud_partition/views/rud_partition.lef"
gds = "build/1ghz/rud_partition/final/final.gds"
lib = { slow = "build/1ghz/rud_partition/views/rud_partition_slow.lib", fast = "build/1ghz/rud_partition/views/rud_partition_fast.lib", typical = "build/1ghz/rud_partition/views/rud_partition_typical.lib" }

# POWER
# The chip's M8 grid feeds every M7 strap, which are the top's supply pins, so the grid is fed
# over its pins as by default. The partition's view carries no power, so each copy counts the power
# that the grade's partition run measures in the workload at 1 GHz, its four SRAMs at 3.33 mW each
# included (23.53 mW for the mended RTL's partition, record 026). Before the top's run, make checks that this figure is that run's power within 0.05 mW
# (flow/scripts/check_partition_power.py).
[power]
macro_mw.rud_partition = 23.5

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every APB register is a whole 32-bit word, so the byte offset of the address is not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.rst_n", "u_core_reset_sync.stage_one"]
reason = "the core reset pin is asynchronous and enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.rst_n", "u_apb_reset_sync.stage_one"]
reason = "the APB reset pin is asynchronous and enters its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst_n"]
reason = "the APB side learns that the core is out of reset through a two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_registers.core_reset_acknowledge", "u_control.u_apb_registers.request", "u_control.u_core_registers.acknowledge", "u_control.u_core_registers.core_reset_flag"]
reason = "the register handshake's request and acknowledge, the core reset flag and its acknowledge each enter a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_registers.request_write", "u_control.u_apb_registers.request_address", "u_control.u_apb_registers.request_data"]
to = ["u_control.u_core_registers.captured_write", "u_control.u_core_registers.captured_address", "u_control.u_core_registers.captured_data"]
reason = "the APB side changes the access only while its request is low, and the core captures it only after the synchronized request, never one that it sees before the APB side has acknowledged a core reset, since such a request can fall without an acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_registers.acknowledge_data"]
to = ["u_control.u_apb_registers.apb_prdata"]
reason = "the core loads the read data only when it answers and holds it, through a core reset too, until it captures the next request after seeing this one low; the APB side reads it only after the synchronized acknowledge, while its request is still high"

# PORT BUDGETS IN SHIFT MODE
# The functional budgets are the specification's (signoff/ternion_rud_1ghz.limits.toml);
# shift mode keeps the same budgets on the functional ports.
[[timing.port]]
name = "scan_in[35]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[35]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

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
