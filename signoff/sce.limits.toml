# Cusimanse-SCE limits

kind = "block"
kit = "asap7"

# Planned size
# The first estimate was about 78,000 instances. The frozen RTL at eight lanes,
# the largest accepted lane count, synthesizes to 43,016 cells, so the plan now
# takes 43,000. The ceiling is twice that, 86,100, which is 1.5 times 57,400.
cells = 57400

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.678

# Core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

# Ring clock
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Samples in, beamformer abuts
[[timing.port]]
name = "si_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# Frame start
[[timing.port]]
name = "frame_start"
modes = ["func"]
input_ns = [0.0, 0.300]

# Compound out, display pipeline beyond the notch
[[timing.port]]
name = "co_*"
modes = ["func"]
output_ns = [0.0, 0.340]

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Every port in scan shift, a fifth of the shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Every bank is held to the active figure, because one figure applies to each
# instance of a macro. That bounds two active banks and fourteen idle ones.
[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram7_64x256 = 4.0
fakeram_256x64 = 4.0

# Sustained throughput at eight lanes, 8,192 cycles a frame plus fill
[[goal]]
figure = "bench_frame_cycles"
max = 8320

# Outline fixed at RTL freeze: a 421.20 x 280.80 um bounding box for 62%
# utilization over the L
[[goal]]
figure = "die_area_um2"
max = 118273

# Burst power over the workload at TT: release 1.2's 216.5 mW less 15% of
# the 76.5 mW that the memory figures above leave to the design
[[goal]]
figure = "power_mw"
max = 205.0
