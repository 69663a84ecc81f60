# Sign-off of the top level, with the eight port partitions as hardened blocks
include = "signoff/grasswren.limits.toml"
design = "design.json"
patience = 4

[vars]
# The routed partition's views; the early run of CI passes the placed partition's abstract
partition_views = "build/port_partition/views"

[files]
synth = "build/orfs/results/asap7/grasswren/base/1_2_yosys.v"
odb = "build/grasswren/6_final.odb"
gds = "build/grasswren/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grasswren.func.sdc", "constraints/grasswren.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grasswren.shift.sdc", "constraints/grasswren.scan.sdc"]

# Port budgets beyond the specification's: the scan ports, and every port in the shift mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sb_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock and reset pins get the same driver and load as the signal ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "port_partition"
lef = "$partition_views/port_partition.lef"
gds = "build/port_partition/6_final.gds"
lib = { slow = "$partition_views/port_partition_ss.lib", typical = "$partition_views/port_partition_tt.lib", fast = "$partition_views/port_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement, and the clock gates' test enables, tied low by synthesis, are joined to scan_mode at the same swap"
