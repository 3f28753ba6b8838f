include = "signoff/erica_pb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/erica_pb.synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/erica_pb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/erica_pb.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_regs.access_ack", "u_regs.core_active"]
reason = "four-phase request and acknowledge, and the core-active level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata"]
reason = "held by the ring node while its request is high, and sampled in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata"]
reason = "held by the core while its acknowledge is high, and taken in the ring node on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and functional mode holds scan_en low"

# POWER
[power]
workload = "test=workload"

# SCAN PORTS IN FUNCTIONAL MODE
# Nothing samples the scan ports with scan_en low. They keep 30% of their chain's
# clock period, as in shift, so that they stay constrained.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.352]
output_ns = [0.0, 0.352]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# OUTLINE
# Fixed at RTL freeze from the scan netlist at 56% utilization, height 1.3 times width:
# core 163.242 x 212.220 um, within a nanometre
[[goal]]
figure = "core_width_um"
min = 163.241
max = 163.243

[[goal]]
figure = "core_height_um"
min = 212.219
max = 212.221

# HAND-OFF VIEWS
# release/ holds the views of the release database, copied from build/views after its
# make views. A later make views must write the abstracts again unchanged.
[[rebuilt]]
committed = "release/erica_pb.lef"
built = "build/views/erica_pb.lef"

[[rebuilt]]
committed = "release/erica_pb_slow.lib"
built = "build/views/erica_pb_slow.lib"

[[rebuilt]]
committed = "release/erica_pb_fast.lib"
built = "build/views/erica_pb_fast.lib"

