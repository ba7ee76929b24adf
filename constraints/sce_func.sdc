# Cusimanse-SCE functional mode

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
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable held off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# clk_core: samples in
set sample_inputs [get_ports {si_valid si_data[*] si_row[*] si_last si_angle[*]}]
set_input_delay {*}$core_edge -max 270 $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs
set_output_delay {*}$core_edge -max 270 [get_ports si_ready]
set_output_delay {*}$core_edge -min 0 [get_ports si_ready]

# clk_core: frame start
set_input_delay {*}$core_edge -max 300 [get_ports frame_start]
set_input_delay {*}$core_edge -min 0 [get_ports frame_start]

# clk_core: compound out
set compound_outputs [get_ports {co_valid co_data[*]}]
set_output_delay {*}$core_edge -max 340 $compound_outputs
set_output_delay {*}$core_edge -min 0 $compound_outputs

# clk_core: scan chains
# The chain ends are held to a fifth of the core period in this mode (135 ps
# at 678, 125 at 625), because the last flop of each chain drives its port
# in every mode and carries no function here.
set chain_end [expr {int($core_period / 5.0)}]
set_input_delay {*}$core_edge -max $chain_end [get_ports {scan_core_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_core_in[*]}]
set_output_delay {*}$core_edge -max $chain_end [get_ports {scan_core_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_core_out[*]}]

# clk_ring: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 1800 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 1800 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# clk_ring: scan chain
set_input_delay {*}$ring_edge -max 800 [get_ports scan_ring_in]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_edge -max 800 [get_ports scan_ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_ring_out]

# Resets
# Each reset pin is asynchronous and feeds only the first stage of the two-flop
# synchronizer of its own clock, so the wire is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold has no meaning for an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
# Tie each reset pin to its own clock, so that the timer counts the first
# synchronizer stage as constrained. The bound above still sets its time.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]

# Crossings
# Every path from the ring domain ends in a synchronizer or in the shadow
# registers, which load on the synchronized acknowledge while the staged set
# stands still. Bound these paths to one core period in place of the clock relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Request and error flags into the ring domain end in synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
