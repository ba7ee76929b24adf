include = ["signoff/sce_1600.limits.toml", "signoff/sce_common.toml"]
design = "design_1600.json"
patience = 3

# Speed grade 1.6 GHz (625 ps at SS)
# The same build as signoff/sce.toml, judged at 625 ps with its own design
# description, so that the bench, the gate simulation, the latency bench and
# the power workload run at 625 ps.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]
vars = { SCE_CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc"]
vars = { SCE_CORE_PERIOD = "625" }

# Scan ports in functional mode
# The specification budgets them in shift only. In func they carry no
# function, and the constraints hold them to a fifth of their clock's period
# (125 ps at 625 ps).
[[timing.port]]
name = "scan_core_*"
modes = ["func"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]

[[timing.port]]
name = "scan_ring_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Latency bench, on the macro pins
# The bench toggles its clock every half period and counts cycles from the
# time. Half of 625 ps is not a whole number of picoseconds, so at a 1 ps
# precision its clock drifts against its own count and it stopped on a false
# gap between two beats (run 36). It runs at a 100 fs precision.
[[extra_bench]]
top = "sce_latency_tb"
files = ["tb/sce_tb_pkg.sv", "tb/sce_mem_probe.sv", "tb/sce_latency_tb.sv"]
plusargs = ["+period_ns=0.625"]
timescale = "1ns/100fs"

# Clock gate bench, on the gate cells and the macro pins
[[extra_bench]]
top = "sce_gate_tb"
files = ["tb/sce_tb_pkg.sv", "tb/sce_gate_pkg.sv", "tb/sce_gate_probe.sv", "tb/sce_gate_tb.sv"]
plusargs = ["+case=tests/cases/restart.txt +period_ns=0.625", "+case=tests/cases/workload.txt +period_ns=0.625"]
timescale = "1ns/100fs"

# SDC views of this grade
# The 1.475 GHz grade checks its own pair; the GDS, LEF, Liberty, netlist and
# SPEF views serve both.
[[rebuilt]]
committed = "views/sce_1600_func.sdc"
built = "build/sce/views/sce_1600_func.sdc"

[[rebuilt]]
committed = "views/sce_1600_shift.sdc"
built = "build/sce/views/sce_1600_shift.sdc"

# Faults for the own checks
# They are planted once, under the 1.475 GHz configuration, since the own
# checks of both grades are the same scripts on the same build.
