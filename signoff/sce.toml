include = "signoff/sce.limits.toml"
design = "design.json"
patience = 3

[vars]
final = "build/sce/final"

[files]
synth = "build/sce/synth/sce.v"
def = "$final/sce.def"
gds = "$final/sce.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc"]

# Memories
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan added after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en low"

# Scan ports in functional mode
# The specification budgets them in shift only. In func they carry no
# function, and the constraints hold them to a fifth of their clock's period.
[[timing.port]]
name = "scan_core_*"
modes = ["func"]
input_ns = [0.0, 0.135]
output_ns = [0.0, 0.135]

[[timing.port]]
name = "scan_ring_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into two-flop synchronizers; rst_ring_n also feeds the ring-reset indicator on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_seq.request", "u_ring.acknowledge", "u_frame_seq.error_flags"]
reason = "request and acknowledge of the four-phase configuration exchange, and the sticky error flags read over the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_*", "u_ring.held", "u_ring.transfer_events"]
reason = "the held staged set stands still while the acknowledge is high, and the core copies it only in the cycle that the synchronized acknowledge enables"

# Power
[power]
mode = "func"
workload = "test=workload"

# Latency bench, on the macro pins
[[extra_bench]]
top = "sce_latency_tb"
files = ["tb/sce_tb_pkg.sv", "tb/sce_mem_probe.sv", "tb/sce_latency_tb.sv"]
plusargs = ["+period_ns=0.678"]
timescale = "1ns/1ps"
