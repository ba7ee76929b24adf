include = ["signoff/sce.limits.toml", "signoff/sce_common.toml"]
design = "design.json"
patience = 3

# Speed grade 1.475 GHz (678 ps at SS)
# The layout is closed at the 1.6 GHz grade's 625 ps and judged here at
# 678 ps with the limits of the requirements.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sce_func.sdc"]
vars = { SCE_CORE_PERIOD = "678" }

[[mode]]
name = "shift"
sdc = ["constraints/sce_shift.sdc"]
vars = { SCE_CORE_PERIOD = "678" }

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

# Latency bench, on the macro pins
[[extra_bench]]
top = "sce_latency_tb"
files = ["tb/sce_tb_pkg.sv", "tb/sce_mem_probe.sv", "tb/sce_latency_tb.sv"]
plusargs = ["+period_ns=0.678"]
timescale = "1ns/1ps"

# Clock gate bench, on the gate cells and the macro pins
[[extra_bench]]
top = "sce_gate_tb"
files = ["tb/sce_tb_pkg.sv", "tb/sce_gate_pkg.sv", "tb/sce_gate_probe.sv", "tb/sce_gate_tb.sv"]
plusargs = ["+case=tests/cases/restart.txt +period_ns=0.678", "+case=tests/cases/workload.txt +period_ns=0.678"]
timescale = "1ns/1ps"

# SDC views of this grade
[[rebuilt]]
committed = "views/sce_func.sdc"
built = "build/sce/views/sce_func.sdc"

[[rebuilt]]
committed = "views/sce_shift.sdc"
built = "build/sce/views/sce_shift.sdc"

# Faults for the own checks
# Each damages the built netlist, layout or views, or the RTL, of a copy, and
# the own check that should catch it runs on that copy.
[[fault]]
name = "broken_scan_chain"
build = '''sed -i "0,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/" build/sce/final/sce.v'''
command = "make --no-print-directory scan-shift SIM_THREADS=2 MEASURE_NETLIST=build/sce/final/sce.v"
says = "FAIL scan_shift"
needs = ["build/sce/final/sce.v"]

[[fault]]
name = "unreset_ready"
build = '''sed -i "/^      si_ready    <= 1'b0;$/d" rtl/sce_rowbuf.sv'''
command = "make --no-print-directory reset-xcheck-rtl SIM_THREADS=2"
says = "FAIL reset_xcheck_rtl"

[[fault]]
name = "extra_output_stage"
build = '''sed -i -e 's/\.Y(co_valid));/.Y(co_valid_early));/' -e 's/^ *output co_valid;$/&\n wire co_valid_early;\n wire co_valid_late_n;\n DFFHQNx1_ASAP7_75t_R extra_stage (.CLK(clk_core), .D(co_valid_early), .QN(co_valid_late_n));\n INVx1_ASAP7_75t_R extra_stage_inverter (.A(co_valid_late_n), .Y(co_valid));/' build/sce/final/sce.v'''
command = "make --no-print-directory latency-netlist SIM_THREADS=2 MEASURE_NETLIST=build/sce/final/sce.v"
says = "latency-netlist: failed"
needs = ["build/sce/final/sce.v"]

[[fault]]
name = "pin_on_notch_edge"
build = '''sed -i -E '/^ *- co_data\[0\] \+ NET/,/(PLACED|FIXED)/s/(PLACED|FIXED) \( [0-9-]* [0-9-]* \) [A-Z]* ;/\1 ( 300000 140523 ) N ;/' build/sce/final/sce.def'''
command = '''mkdir -p build/sce/measure && python3 scripts/check_floorplan.py build/sce/final/sce.def > build/sce/measure/floorplan_pins.log || true; grep -E "^(PASS|FAIL) (pin sides and layers|no pin in the notch)" build/sce/measure/floorplan_pins.log; ! grep -E "^FAIL (pin sides and layers|no pin in the notch).*co_data" build/sce/measure/floorplan_pins.log'''
says = "co_data[0]"
needs = ["build/sce/final/sce.def"]

[[fault]]
name = "slvt_everywhere"
build = '''sed -i '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/sce/final/sce.def'''
command = "python3 scripts/measure_slvt.py build/sce/final/sce.def"
says = "FAIL slvt_share_pct"
needs = ["build/sce/final/sce.def"]

[[fault]]
name = "view_arc_on_falling_edge"
build = '''sed -i '/pin("co_data\[0\]")/,/^    }/s/timing_type : rising_edge/timing_type : falling_edge/' views/sce_ss.lib'''
command = "make --no-print-directory views-check-liberty VIEW_CORNERS=SS PNR_CORES=2"
says = "FAIL views_port_timing SS"
needs = ["build/sce/final/sce.odb", "build/sce/final/sce.spef"]
