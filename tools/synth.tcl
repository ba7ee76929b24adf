# Cusimanse-SCE synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synth: $top into $out"
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, LVT first so that it sets the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, and the layout flow swaps only DFFHQN for SDFH.
# The narrow xp cells and the scan cells are barred as in the layout flow.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Keep every register under its own name and polarity
read_rtl -top $top {*}$::env(SYNTH_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register groups on their enables
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Price SLVT leakage, which holds the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Read the functional constraints and the sign-off timing procedures
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize with stage snapshots and hints for the equivalence check
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# Write the reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Count cells, area, registers and threshold flavors
set area 0.0
set macro_area 0.0
set flavors [dict create L 0 R 0 SL 0 macro 0]
set cells [get_cells *]
foreach cell $cells {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        dict incr flavors $flavor
        set area [expr {$area + [get_property $cell area]}]
    } else {
        dict incr flavors macro
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    }
}
set total [expr {[llength $cells] - [dict get $flavors macro]}]
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
set share [expr {$total ? 100.0 * [dict get $flavors SL] / $total : 0.0}]

# Write the summary that make checks
set report [open $out/summary.rpt w]
puts $report "# written by tools/synth.tcl"
puts $report [format "cells %d" $total]
puts $report [format "macros %d" [dict get $flavors macro]]
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "registers %d" $registers]
puts $report [format "lvt_cells %d" [dict get $flavors L]]
puts $report [format "rvt_cells %d" [dict get $flavors R]]
puts $report [format "slvt_cells %d" [dict get $flavors SL]]
puts $report [format "slvt_share_pct %.1f" $share]
close $report
puts "synth: $total cells, [format %.1f $area] um2, $registers registers, [format %.1f $share]% SLVT"
