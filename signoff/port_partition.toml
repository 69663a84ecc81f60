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

# Port budgets of the partition. PIPE is timed at the pin; the core-side ports are
# registered on both sides of the boundary and get half the period each.
[[timing.port]]
name = "pipe*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement, and the clock gates' test enables, tied low by synthesis, are joined to scan_mode at the same swap"

# Scheduled clock offsets on the PIPE port registers (Clock offsets of the port partition)
[[timing.offset]]
name = ["u_transmit.pipe_tx_data*", "u_transmit.pipe_tx_valid*", "u_transmit.pipe_tx_start*"]
reason = "transmit output registers clocked 40 ps early so that pipe_tx_* meets its 400 ps before the edge at the pin with about 100 ps to spare at SS"

[[timing.offset]]
name = ["u_receive.rx_data_q*", "u_receive.rx_valid_q*", "u_receive.rx_start_q*"]
reason = "receive input registers clocked 120 ps early so that pipe_rx_* with a 0 ps minimum delay at the pin meets hold"

# Clock-domain crossings between pclk and core_clk, and the two reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.read_gray", "u_egress_fifo.write_gray", "u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray"]
reason = "Gray-coded pointers of the two crossing FIFOs, two flip-flops in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_egress.landing_gray"]
reason = "Gray copy of the landing buffer's unit count, which moves by at most one a cycle, read on pclk by the packer's start gate"

[[crossing]]
scheme = "synchroniser"
from = ["g_fix_release[*].u_fix_release_sync.toggle", "u_our_fc_sync.request_toggle", "u_our_fc_sync.acknowledge_toggle",
        "u_status_sync.request_toggle", "u_status_sync.acknowledge_toggle"]
reason = "toggle handshakes of the byte-fix release, the flow-control update and the status bundle"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.clean_q", "u_receive.u_link.rx_held"]
reason = "reset acknowledge and the link's held flag, each a flop whose level holds for many cycles of the reading clock"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n", "core_rst_n"]
reason = "asserted asynchronously into the reset synchronisers, released through their two stages"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage", "u_egress_fifo.storage"]
reason = "FIFO words read only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held_data", "u_our_fc_sync.held_data"]
reason = "bundles held by the sender until the synchronised request toggle has loaded them"

# Power and IR drop take their activity from the workload run at bench seed 2. At the sign-off seed
# that run pauses port 3's link inside a TLP (the quad hazard of Pace inside a TLP in the
# specification) and fails, and a failed run gives no activity; the traffic is the same workload.
[power]
workload = "test=workload +seed=2"
