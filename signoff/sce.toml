include = "signoff/sce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sce/synth/sce.v"
def = "build/sce/final/sce.def"
gds = "build/sce/final/sce.gds"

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
