include = "signoff/ternion_rud.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
