# Sign-off of the port partition, tested where it stands in the top's testbench
include = "signoff/port_partition.limits.toml"
design = "designs/port_partition.json"

[files]
synth = "build/orfs/results/asap7/port_partition/base/1_2_yosys.v"
odb = "build/port_partition/6_final.odb"
gds = "build/port_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/port_partition.func.sdc", "constraints/port_partition.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_partition.shift.sdc", "constraints/port_partition.scan.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"
