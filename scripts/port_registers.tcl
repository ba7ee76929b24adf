# Port registers: the cells that a port feeds or that feed a port
# The clocks check and the ECO round count port registers alike. Inputs
# and outputs whose names match the pattern are left out: the clocks
# check leaves out the clocks, the resets, which feed synchronizers, and
# scan_en, which is held in func and reaches every scan flop in shift.
proc port_register_cells {{excluded {^(clk_core|clk_ring|rst_core_n|rst_ring_n|scan_en)$}}} {
    set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] $excluded]
    set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $excluded]
    set cells [dict create]
    foreach inst [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
        dict set cells [get_full_name $inst] 1
    }
    foreach inst [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] {
        dict set cells [get_full_name $inst] 1
    }
    return [dict keys $cells]
}
