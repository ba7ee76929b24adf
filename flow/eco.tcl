# ECO round on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(SCE_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires
# The timer reads the extraction only through a SPEF file: run 21's round
# timed the block without wire parasitics after extract_parasitics alone
# (+7.2 ps where the flow's final report and sign-off read -10.3 and
# -24.1 ps), so its slew and slack checks saw no wires.
source [file join [file dirname [info script]] via_resistance.tcl]
define_process_corner -ext_model_index 0 X
proc eco_extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco_$label.spef
  write_spef $spef
  read_spef $spef
}

# Read parasitics
# Sign-off's own extraction of each corner is read where it is given, and
# the flow's extraction otherwise.
set spef_dir [expr {[info exists ::env(SCE_ECO_SPEF_DIR)] ? $::env(SCE_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/slow.spef] && [file exists $spef_dir/fast.spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  puts "ECO: parasitics from $spef_dir"
} else {
  eco_extract before
  puts "ECO: parasitics from the flow's extraction"
}

proc eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "ECO %s: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.0f ps" \
    $label $setup $hold $tns]
  return [list $setup $hold]
}
lassign [eco_report before] setup_before hold_before

# Note every cell, its footprint and its nets
# A change of threshold voltage keeps the cell's layout, so the footprint
# leaves out the Vt suffix and such a swap needs no new wires.
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} footprint
    dict set cells [$inst getName] [list [$inst getLocation] $footprint $nets]
  }
  return $cells
}

# Repair on the routed database
remove_fillers
set before [eco_snapshot $block]
global_route -start_incremental

# Upsize scan flops whose output slew is over the repair limit
# Scan flops are barred from the flow's choice of cells, so repair can't
# resize one, and it estimates wires from their routes, not from the
# extraction read above: run 17's long scan hop read 0.342 ns at sign-off
# and under 0.2 ns in repair. Each scan flop whose output reads over the
# limit less the 15% margin in the extraction gets the next drive strength
# of its own Vt; the placer then makes room for it.
set slew_limit [expr {[sta::max_slew_check_limit] * 0.85}]
set upsized 0
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_limit} continue
  set master [get_property $cell ref_name]
  if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] || $drive >= 4} {
    puts "ECO: [get_full_name $pin] at [format %.1f $slew] ps with no larger scan flop"
    continue
  }
  set larger SDFHx[expr {$drive + 1}]_ASAP7_75t_$vt
  replace_cell $cell $larger
  puts "ECO: [get_full_name $cell] $master to $larger, output slew [format %.1f $slew] ps"
  incr upsized
}
puts "ECO: $upsized scan flops upsized for output slew over [format %.1f $slew_limit] ps"

# Upsize the buffers before the memory clock pins
# The tree sized them on placement estimates, and the routed wire into bank
# 1 read 68.7 ps at the slow corner in run 22, against an aim of 60. Each
# buffer whose pin reads over 45 ps in the extraction takes the smallest
# size of its own Vt that brings the pin under it, or the largest. The aim
# leaves room for the new routes below: a trial read bank 11 at 68.5 ps
# after them, where this extraction had it under 55.
set memory_slew_aim 45.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set slew [get_property $clock_pin slew_max]
  if {$slew eq "" || $slew <= $memory_slew_aim} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {![regexp {^BUF\w+_ASAP7_75t_(\w+)$} $master -> vt]} {
    puts "ECO: [get_full_name $clock_pin] at [format %.1f $slew] ps behind $master, not a buffer"
    continue
  }
  set chosen $master
  set chosen_slew $slew
  foreach size {BUFx12f BUFx16f BUFx24} {
    if {![llength [get_lib_cells -quiet */${size}_ASAP7_75t_$vt]]} continue
    replace_cell $driver ${size}_ASAP7_75t_$vt
    set candidate_slew [get_property $clock_pin slew_max]
    if {$candidate_slew < $chosen_slew} {
      set chosen ${size}_ASAP7_75t_$vt
      set chosen_slew $candidate_slew
    }
    if {$candidate_slew <= $memory_slew_aim} break
  }
  replace_cell $driver $chosen
  puts [format "ECO: %s %s to %s, memory clock pin slew %.1f to %.1f ps" \
    [get_full_name $driver] $master $chosen $slew $chosen_slew]
}

# Repair slew and load, then timing
# Sign-off's extraction reads more slew than the flow's on long wires, so
# the round repairs against a limit 15% tighter. The repair times on
# placement estimates: on the extraction, run 21's repair changed cells a
# few at a time, stopped at -21.8 ps on the bank write data pins and put
# in 2,192 hold buffers, while on estimates it sizes the cells together
# and sign-off read those pins as met (run 21, -24.1 ps left only on the
# memory read paths, which the Vt step below takes).
set ::env(SLEW_MARGIN) 15

# Repair setup to a margin
# The lane and bank stages must lie within a 100 ps band at SS, and the
# routes that follow this repair moved the bank write paths by up to 70 ps
# against its estimates (run 26: -52.2 ps after a repair to 15 ps), so
# paths are repaired to 25 ps.
set ::env(SETUP_SLACK_MARGIN) 25
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
set after [eco_snapshot $block]

# Rip up the nets whose pins changed or moved
set touched {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $cell 0 1]} {
    lappend touched {*}[lindex $cell 2]
  }
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    lappend touched {*}[lindex $cell 2]
  }
}
set ripped 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "ECO: [dict size $after] cells, $ripped nets ripped up"
global_route -end_incremental

# Route every net again from its guide
# Routed around the wires left in place, the changed nets kept 20 to 30
# shorts at pair 3's channel mouth in run 21 after ten minutes, in two
# placements. The flow's own detailed route, from the guides alone, routes
# the block clean, so every signal net's wire is taken off first.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "ECO: wires of $cleared nets taken off, routed again from their guides"

# Route and fill again
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the result
eco_extract after
eco_report after

# Speed up the memory read paths by threshold voltage
# The memories have typical views only, and on the paths that they launch
# sign-off's extraction read setup 14 ps worse than the flow's (run 21:
# -10.3 ps in the flow's final report, -24.1 ps in sign-off, from bank 0's
# read data through the first read-mux level into compound_s3). A repair
# with a 30 ps setup margin before routing left the router with 1,164
# violations, so the routed cells on memory-launched paths within 35 ps
# take the fastest Vt of their own footprint instead, which keeps every
# wire. A cell whose output has less than 20 ps of hold slack keeps its Vt.
set vt_margin 35.0
set hold_guard 20.0
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set swapped 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -from $memories -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $vt_margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      if {[llength $cell] != 1} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
      if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} continue
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold < $hold_guard} continue
      replace_cell $cell ${base}_ASAP7_75t_SL
      incr changed
    }
  }
  incr swapped $changed
  puts [format "ECO: Vt pass %d, %d cells to SLVT" $pass $changed]
  if {$changed == 0} break
}
lassign [eco_report "after the Vt passes"] setup_after hold_after
puts "ECO: router violations [detailed_route_num_drvs]"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
