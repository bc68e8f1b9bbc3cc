include = "signoff/rud_partition.limits.toml"
design = "designs/rud_partition.json"

[files]
synth = "build/rud_partition/synth/synth.v"
def = "build/rud_partition/final/final.def"
gds = "build/rud_partition/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rud_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rud_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
