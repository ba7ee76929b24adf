# Cusimanse-SCE scan shift mode

# Core period
# One file serves both speed grades. The core period in ps comes from the
# variable SCE_CORE_PERIOD, which sign-off sets for each mode (678 for the
# 1.475 GHz grade, 625 for the 1.6 GHz grade) and the layout flow from its
# settings. Every bound of one core period below derives from it. Without
# it the constraints stop, since no grade is meant.
if {[info exists ::SCE_CORE_PERIOD]} {
    set core_period $::SCE_CORE_PERIOD
} elseif {[info exists ::env(SCE_CORE_PERIOD)]} {
    set core_period $::env(SCE_CORE_PERIOD)
} else {
    error "SCE_CORE_PERIOD is not set: the constraints need the core period of a speed grade"
}

# Clocks
# The tester drives both clocks from one timing generator at 100 MHz and
# raises clk_ring half a period after clk_core, so they are synchronous in
# shift. Rising together, the shorter clk_ring tree would break hold into
# the clk_core shadow registers by up to 156 ps at SS.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 -waveform {5000 10000} [get_ports clk_ring]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so they take 10% in place of 5%.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# clk_core: scan enable, scan chains and functional ports
# scan_en is left free, so that its paths to the SE and clock-gate enables are
# timed. The clk_ring flops and gates take it half a period later.
set core_inputs [get_ports {scan_en scan_core_in[*] si_valid si_data[*] si_row[*] si_last si_angle[*] frame_start}]
set core_outputs [get_ports {scan_core_out[*] si_ready co_valid co_data[*]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# clk_ring: scan chain and register ring
set ring_inputs [get_ports {scan_ring_in ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {scan_ring_out ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Resets
# Each reset pin is asynchronous and feeds only the first stage of the two-flop
# synchronizer of its own clock, so the wire is bounded to one core period
# of the grade (the functional period, not the 10 ns shift clock), as in
# functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold has no meaning for an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
# Tie each reset pin to its own clock, so that the timer counts the first
# synchronizer stage as constrained. The bound above still sets its time.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# Crossings
# No exception is set between the clocks here. Being synchronous, each
# direction is timed on the nearest edges, with half a period for setup and
# for hold.
