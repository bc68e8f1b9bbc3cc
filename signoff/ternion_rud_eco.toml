include = "signoff/ternion_rud.limits.toml"
name = "ternion_rud_eco"
design = "build/eco/tracking_flag/design.json"
patience = 4

# The partition whose views the top reads: the partition ECO's by default, another (the base's) when
# given with -D partition=FOLDER. Its own whole run is found by its report.
[vars]
partition = "build/eco/pilot_gating"
partition_report = "build/signoff/rud_partition_eco/report.json"

[files]
synth = "build/eco/tracking_flag/synth/synth.v"
def = "build/eco/tracking_flag/layout/final.def"
gds = "build/eco/tracking_flag/layout/final.gds"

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
lef = "$partition/views/rud_partition.lef"
gds = "$partition/final/final.gds"
lib = { slow = "$partition/views/rud_partition_slow.lib", fast = "$partition/views/rud_partition_fast.lib", typical = "$partition/views/rud_partition_typical.lib" }
report = "$partition_report"

# FROZEN LAYOUT
# The tracking flag's two flops hang on the clock leaf nets of their neighbours, so the tree gains
# these two sinks and none of its cells change.
[frozen]
start = "build/eco/tracking_flag/base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.u_core_registers.events[4]$_DFF_P_", "u_control.u_core_registers.first_symbol_delayed$_DFF_P_"]
reason = "the loss-of-tracking flag adds two flops on existing clock leaf nets and scan chains"

# ECO BUDGET
# At most 100 cells added or moved at the top.
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_moved"
max = 10

# POWER
# The chip's M8 grid feeds every M7 strap, which are the top's supply pins, so the grid is fed
# over its pins as by default. The partition's view carries no power, so each copy counts the power
# that the ECO partition's own sign-off run measures in the workload, its four SRAMs at 3 mW each
# included (the base partition's 21.005 mW for the mended RTL, record 026, and
# the 0.01 mW that ECO 1 added in run 015). Before the top's run, make checks that this figure is that run's power
# within 0.05 mW (flow/scripts/check_partition_power.py).
[power]
macro_mw.rud_partition = 21.0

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
# The functional budgets are the specification's (signoff/ternion_rud.limits.toml);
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
