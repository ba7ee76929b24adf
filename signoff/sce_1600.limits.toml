# Cusimanse-SCE limits, 1.6 GHz grade

kind = "block"
kit = "asap7"

# Planned size
# The same RTL as the 1.475 GHz grade, so the same planned size: 43,000
# synthesized cells at eight lanes, with a ceiling of twice that, 86,100,
# which is 1.5 times 57,400.
cells = 57400

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.625

# Core clock, 1.6 GHz at SS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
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

# Port budgets as at 1.475 GHz, since the neighbours' delays do not scale
# with the period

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

# Memory power scaled with the clock from the 1.475 GHz figures (8 mW for an
# active bank, 4 mW for each other macro) by 678/625 and rounded up. Every
# bank is held to the active figure, because one figure applies to each
# instance of a macro. That bounds two active banks and fourteen idle ones.
[power.macro_mw]
fakeram7_256x256 = 8.7
fakeram7_64x256 = 4.4
fakeram_256x64 = 4.4

# Sustained throughput at eight lanes, 8,192 cycles a frame plus fill
[[goal]]
figure = "bench_frame_cycles"
max = 8320

# Outline fixed at RTL freeze: a 421.20 x 280.80 um bounding box for 62%
# utilization over the L
[[goal]]
figure = "die_area_um2"
max = 118273

# Burst power over the workload at TT: release 1.2's 234.6 mW less 15% of
# the 82.2 mW that the memory figures above leave to the design
[[goal]]
figure = "power_mw"
max = 222.3
