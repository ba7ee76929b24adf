# ECO round on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set block [ord::get_db_block]
set round_start [clock seconds]

# Note each signal net's wire
# A wire counts as rerouted once its length, entry count or box differs
# from the routed input.
proc eco_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}
proc eco_rerouted {block input_wires} {
  set count 0
  dict for {name signature} [eco_wires $block] {
    if {![dict exists $input_wires $name] || [dict get $input_wires $name] ne $signature} {
      incr count
    }
  }
  return $count
}
set input_wires [eco_wires $block]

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
eco_extract before

proc eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "ECO %s: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.0f ps" \
    $label $setup $hold $tns]
  return [list $setup $hold]
}
lassign [eco_report before] setup_before hold_before

# Note every cell, its footprint and the net on each pin
# A change of threshold voltage keeps the cell's layout, so the footprint
# leaves out the Vt suffix and such a swap needs no new wires.
proc eco_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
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
# buffer whose pin reads over 57 ps in the extraction takes the smallest
# size of its own Vt that brings the pin under it, or the largest. The
# routes of nets left alone are kept, so the aim lies just under the limit.
# An upsized buffer's nets are routed again: run 32 took bank 11's buffer
# from 56.4 ps to an aim of 45, and its new route, on M2 and M3, read
# 103.3 ps.
set memory_slew_aim 57.0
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

# Balance the free-running branch against the engine-gated branch
# The port registers lie on both sides of the engine clock gate: the input
# registers and si_ready on the free-running branch, the output registers
# and most chain ends behind the gate. The tree builder balanced the two
# sides with a chain of single-load buffers ahead of the free-running branch
# (its trunk), mostly RVT, where the gated side is mostly SLVT and LVT. RVT
# slows more from FF to SS, so the trunk left the free-running registers
# 8 ps ahead of the gated ones at SS and 14 ps at FF, and the port
# registers spread over 33.1, 37.0 and 42.6 ps at SS, TT and FF (run 58).
# A change of the trunk moves every free-running register by the same time
# at a corner. So each change that the step may make, a trunk cell's Vt or
# a delay buffer ahead of the trunk, is tried alone on the extraction and
# taken back, its shift at the slow and fast corners noted, and the set of
# changes is chosen whose summed shifts give the least port-register spread
# at the worse of the two corners, with the free-running window nearest the
# middle of the gated one. Port registers are counted as the clocks check
# counts them: registers on clk_core fed by an input other than the clocks,
# resets and scan_en, or feeding an output, scan ports included. The step
# runs ahead of the memory lead and the repair, which then set the lead and
# mend the paths between the two branches that the shift moved.
proc eco_late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  return $late
}
proc eco_clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}
# The cells from a register's clock pin up to the engine gate's clock net,
# top first, and whether the engine gate lies above the register
proc eco_clock_path {inst engine_gate split_net} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $split_net} {
    set driver [eco_clock_driver $iterm]
    if {$driver eq "NULL"} break
    if {$driver eq $engine_gate} {
      return [list 1 $path]
    }
    set path [linsert $path 0 $driver]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} break
  }
  return [list 0 $path]
}
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
proc eco_check_port_registers {} {
  set cells [dict create]
  foreach name [port_register_cells] {
    dict set cells $name 1
  }
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    if {![dict exists $cells $name]} continue
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
    lappend registers $name
  }
  return $registers
}
# Port-register windows at a corner: free-running low and high, gated low
# and high
proc eco_port_windows {scene} {
  set free {}
  set gated {}
  foreach {pin side} $::balance_pins {
    lappend [expr {$side ? "gated" : "free"}] [eco_late_arrival $pin $scene]
  }
  return [list [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] \
               [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
}
proc eco_free_mean {scene} {
  set total 0.0
  set count 0
  foreach {pin side} $::balance_pins {
    if {$side} continue
    set total [expr {$total + [eco_late_arrival $pin $scene]}]
    incr count
  }
  return [expr {$total / $count}]
}
# Spread and the offset of the free-running window's middle from the gated
# one's, after a shift of the free-running side
proc eco_spread {window shift} {
  lassign $window free_low free_high gated_low gated_high
  set low [expr {min($gated_low, $free_low + $shift)}]
  set high [expr {max($gated_high, $free_high + $shift)}]
  set offset [expr {abs(($free_low + $free_high) / 2.0 + $shift - ($gated_low + $gated_high) / 2.0)}]
  return [list [expr {$high - $low}] $offset]
}
# Put a delay buffer before a clock pin, at the pin's cell
proc eco_insert_delay {block master pin name net_name} {
  set source [$pin getNet]
  set delay [odb::dbInst_create $block $master $name]
  set delay_net [odb::dbNet_create $block $net_name]
  $delay_net setSigType CLOCK
  $pin disconnect
  $pin connect $delay_net
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $delay_net
  $delay setLocation {*}[[$pin getInst] getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}
proc eco_remove_delay {delay} {
  set source [[$delay findITerm A] getNet]
  set delay_net [[$delay findITerm Y] getNet]
  set loads [lmap iterm [$delay_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $delay
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbNet_destroy $delay_net
}

set engine_gate [$block findInst u_engine_clock_gate.u_icg]
if {$engine_gate eq "NULL"} {
  error "ECO: no engine clock gate u_engine_clock_gate.u_icg"
}
set split_net [[$engine_gate findITerm CLK] getNet]
set ::balance_pins {}
set free_paths {}
foreach name [eco_check_port_registers] {
  lassign [eco_clock_path [$block findInst $name] $engine_gate $split_net] gated path
  lappend ::balance_pins [get_pins $name/CLK] $gated
  if {!$gated} {
    lappend free_paths $path
  }
}
# The trunk: the buffers that every free-running port register's clock
# passes, from the engine gate's clock net down to the first fork
set trunk {}
set first_path [lindex $free_paths 0]
for {set level 0} {$level < [llength $first_path]} {incr level} {
  set cell [lindex $first_path $level]
  if {![string match BUF* [[$cell getMaster] getName]]} break
  set shared 1
  foreach path $free_paths {
    if {[lindex $path $level] ne $cell} {
      set shared 0
      break
    }
  }
  if {!$shared} break
  lappend trunk $cell
  set loads [lmap iterm [[[$cell findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
  if {[llength $loads] > 1} break
}
if {![llength $trunk]} {
  error "ECO: no trunk ahead of the free-running port registers"
}
set free_count [llength $free_paths]
puts [format "ECO: balance: %d port registers, %d free-running; trunk %s" \
  [expr {[llength $::balance_pins] / 2}] $free_count \
  [join [lmap cell $trunk {format "%s (%s)" [$cell getName] [[$cell getMaster] getName]}] ", "]]
foreach scene {slow fast} {
  set window($scene) [eco_port_windows $scene]
  set base_mean($scene) [eco_free_mean $scene]
  lassign [eco_spread $window($scene) 0] spread offset
  puts [format "ECO: balance before, %s: free-running %.1f to %.1f ps, gated %.1f to %.1f ps, spread %.1f ps" \
    $scene {*}$window($scene) $spread]
}

# Note each change's shift alone
# A change is a trunk cell's Vt, or a run of one to six delay buffers of one
# Vt; the shift of n buffers is taken as n times that of one.
set options {}
foreach cell $trunk {
  set master [[$cell getMaster] getName]
  regexp {^(.*_ASAP7_75t_)(\w+)$} $master -> stem vt
  set choices [list [list keep 0.0 0.0 $master]]
  foreach other {R L SL} {
    if {$other eq $vt || [[ord::get_db] findMaster $stem$other] eq "NULL"} continue
    replace_cell [get_cells [$cell getName]] $stem$other
    set shift_slow [expr {[eco_free_mean slow] - $base_mean(slow)}]
    set shift_fast [expr {[eco_free_mean fast] - $base_mean(fast)}]
    replace_cell [get_cells [$cell getName]] $master
    lappend choices [list $other $shift_slow $shift_fast $stem$other]
  }
  lappend options $choices
}
set delay_choices [list [list none 0.0 0.0 ""]]
foreach vt {R L SL} {
  set master BUFx2_ASAP7_75t_$vt
  set delay [eco_insert_delay $block [[ord::get_db] findMaster $master] [[lindex $trunk 0] findITerm A] \
    clk_core_balance_trial clk_core_balance_trial_net]
  set shift_slow [expr {[eco_free_mean slow] - $base_mean(slow)}]
  set shift_fast [expr {[eco_free_mean fast] - $base_mean(fast)}]
  eco_remove_delay $delay
  for {set count 1} {$count <= 6} {incr count} {
    lappend delay_choices [list $count [expr {$count * $shift_slow}] [expr {$count * $shift_fast}] $master]
  }
}
foreach cell $trunk choices $options {
  foreach choice [lrange $choices 1 end] {
    puts [format "ECO: balance option %s as %s: %+.1f ps slow, %+.1f ps fast" \
      [$cell getName] [lindex $choice 3] [lindex $choice 1] [lindex $choice 2]]
  }
}
foreach choice [lrange $delay_choices 1 end] {
  if {[lindex $choice 0] == 1} {
    puts [format "ECO: balance option one %s ahead of the trunk: %+.1f ps slow, %+.1f ps fast" \
      [lindex $choice 3] [lindex $choice 1] [lindex $choice 2]]
  }
}

# Choose the set of changes
# Worst spread first, then the middle offset at the worse corner; each
# change costs 0.05 ps, so that of two near sets the smaller one is taken.
proc eco_balance_sets {options} {
  if {![llength $options]} {
    return [list [list {} 0.0 0.0 0]]
  }
  set sets {}
  foreach rest [eco_balance_sets [lrange $options 1 end]] {
    lassign $rest picks slow fast changes
    foreach choice [lindex $options 0] {
      lassign $choice name shift_slow shift_fast
      lappend sets [list [linsert $picks 0 $choice] [expr {$slow + $shift_slow}] [expr {$fast + $shift_fast}] \
        [expr {$changes + ($name ne "keep")}]]
    }
  }
  return $sets
}
set best ""
set best_score 1e9
foreach candidate [eco_balance_sets $options] {
  lassign $candidate picks trunk_slow trunk_fast changes
  foreach delay $delay_choices {
    lassign $delay count delay_slow delay_fast
    set cost [expr {$changes + ($count eq "none" ? 0 : $count)}]
    set shift_slow [expr {$trunk_slow + $delay_slow}]
    set shift_fast [expr {$trunk_fast + $delay_fast}]
    lassign [eco_spread $window(slow) $shift_slow] spread_slow offset_slow
    lassign [eco_spread $window(fast) $shift_fast] spread_fast offset_fast
    set score [expr {max($spread_slow, $spread_fast) + 0.25 * max($offset_slow, $offset_fast) + 0.05 * $cost}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $picks $delay $shift_slow $shift_fast $spread_slow $spread_fast]
    }
  }
}
lassign $best picks delay shift_slow shift_fast spread_slow spread_fast
puts [format "ECO: balance aim: free-running side %+.1f ps slow, %+.1f ps fast, spread %.1f and %.1f ps" \
  $shift_slow $shift_fast $spread_slow $spread_fast]

# Make the chosen changes
foreach cell $trunk choice $picks {
  lassign $choice name - - master
  if {$name eq "keep"} continue
  puts "ECO: balance: [$cell getName] [[$cell getMaster] getName] to $master"
  replace_cell [get_cells [$cell getName]] $master
}
lassign $delay count - - delay_master
if {$count ne "none"} {
  for {set index 0} {$index < $count} {incr index} {
    eco_insert_delay $block [[ord::get_db] findMaster $delay_master] [[lindex $trunk 0] findITerm A] \
      clk_core_balance_$index clk_core_balance_${index}_net
  }
  puts "ECO: balance: $count $delay_master ahead of [[lindex $trunk 0] getName]"
}
foreach scene {slow fast} {
  set after_window [eco_port_windows $scene]
  lassign [eco_spread $after_window 0] spread offset
  puts [format "ECO: balance after, %s: free-running %.1f to %.1f ps, gated %.1f to %.1f ps, spread %.1f ps" \
    $scene {*}$after_window $spread]
}

# Hold buffers on the scan hops into the free-running branch
# The shift is timed only in shift mode, which the round's repair does not
# see. With scan_en held at 1, each scan input of a free-running register
# whose hold slack lies under the margin gets hold buffers before it, 10 ps
# a stage at the fast corner as the tree stage takes them.
set_case_analysis 1 [get_ports scan_en]
set hop_count 0
set hop_stages 0
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
foreach inst [$block getInsts] {
  set scan_pin [$inst findITerm SI]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL"} continue
  if {[lindex [eco_clock_path $inst $engine_gate $split_net] 0]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[lsearch [lmap clock $clocks {get_full_name $clock}] clk_core] < 0} continue
  set slack [get_property [get_pins [$inst getName]/SI] slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= $::env(HOLD_SLACK_MARGIN)} continue
  set stages [expr {int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 10.0))}]
  set feed [$scan_pin getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $hold_master "balance_shift_hold_${hop_count}_$stage"]
    set chain_net [odb::dbNet_create $block "balance_shift_hold_net_${hop_count}_$stage"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $chain_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set feed $chain_net
  }
  $scan_pin disconnect
  $scan_pin connect $feed
  puts [format "ECO: balance: shift hop into %s at %.1f ps of hold, %d hold buffers" [$inst getName] $slack $stages]
  incr hop_count
  incr hop_stages $stages
}
set_case_analysis 0 [get_ports scan_en]
puts "ECO: balance: $hop_count shift hops into the free-running branch delayed with $hop_stages hold buffers"

# Set the memory clock lead on the extraction
# The lead is set on global routes, but with the gated memories and bank
# registers the routed register tree came out faster against the memory
# tree than there: run 44's lead read 64.3 ps at SS after routing, and run
# 47's 90.5 ps, which left the bank write data pins 17.5 ps short at 625 ps.
# Delay buffers go in before the memory gate, or come out, until the lead on
# the extraction lies within 8 ps of its aim.
proc eco_memory_lead {} {
  set total 0.0
  set count 0
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set arrival [get_property [get_pins -of_objects $macro -filter "name == clk"] arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {[mean_clock_arrival clk_core slow] - $total / $count}]
}

set memory_root [$block findNet memory_clock_root]
set memory_gate [lindex [lmap iterm [$memory_root getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set memory_clock [$memory_gate findITerm CLK]
set lead_aim $::env(SCE_MACRO_CLOCK_LEAD)
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
for {set step 0} {$step <= 8} {incr step} {
  set lead [eco_memory_lead]
  puts [format "ECO: memory clock lead %.1f ps, step %d" $lead $step]
  if {abs($lead - $lead_aim) <= 8 || $step == 8} break
  set source_net [$memory_clock getNet]
  set driver [lindex [lmap iterm [$source_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$lead > $lead_aim} {
    eco_insert_delay $block $delay_master $memory_clock \
      clk_core_memory_eco_delay_$step clk_core_memory_eco_delayed_$step
  } elseif {$driver ne "" && [string match clk_core_*delay* [[$driver getInst] getName]]
            && [llength [$source_net getITerms]] == 2} {
    set delay [$driver getInst]
    set upstream [[$delay findITerm A] getNet]
    $memory_clock disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $source_net
    $memory_clock connect $upstream
  } else {
    puts "ECO: no delay buffer left before the memory gate"
    break
  }
}

# Plan to pull late port registers toward the mean clock arrival
# Sign-off holds every port register within 5% of the period of the mean
# clock arrival at the registers (31.25 ps at 625 ps), midway between early
# and late. Run 34 read output_valid_s9 34.0 ps late at SS. A port
# register more than 25 ps off the mean at the slow corner, on the
# extraction, is to take its clock from the net ahead of its clock buffer
# where that brings it nearer. Each move is tried here and taken back, and
# made after the repair below: made before it, the move of one register
# sent the repair another way, to an SLVT share of 31%.
proc eco_port_registers {} {
  return [port_register_cells \
    {^(clk_core|clk_ring|rst_core_n|rst_ring_n|scan_en|scan_core_in.*|scan_ring_in|scan_core_out.*|scan_ring_out)$}]
}
proc eco_clock_offsets {} {
  set pins [dict get [::clock_arrival::sinks clk_core] slow]
  set mean [::clock_arrival::mean $pins]
  set offsets [dict create]
  dict for {pin time} $pins {
    dict set offsets [get_full_name $pin] [expr {$time - $mean}]
  }
  return $offsets
}
set port_offset_limit 25.0
set offsets [eco_clock_offsets]
set port_moves {}
foreach name [eco_port_registers] {
  set pin_name $name/CLK
  if {![dict exists $offsets $pin_name]} continue
  set offset [dict get $offsets $pin_name]
  if {abs($offset) <= $port_offset_limit} continue
  if {$offset < 0} {
    puts [format "ECO: port register %s %.1f ps early, left as it is" $name $offset]
    continue
  }
  set clock_pin [[$block findInst $name] findITerm CLK]
  set clock_net [$clock_pin getNet]
  set driver NULL
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "ECO: port register %s %.1f ps late, not behind a clock buffer" $name $offset]
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upstream
  set new_offset [dict get [eco_clock_offsets] $pin_name]
  if {abs($new_offset) >= abs($offset)} {
    $clock_pin disconnect
    $clock_pin connect $clock_net
    puts [format "ECO: port register %s %.1f ps late, %.1f ps ahead of %s, left as it is" \
      $name $offset $new_offset [$driver getName]]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $clock_net
  puts [format "ECO: port register %s to move ahead of %s, %.1f to %.1f ps off the mean" \
    $name [$driver getName] $offset $new_offset]
  lappend port_moves $name [$upstream getName]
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

# Move the late port registers as planned
foreach {name net_name} $port_moves {
  set clock_pin [[$block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet $net_name]
}
puts "ECO: [expr {[llength $port_moves] / 2}] port registers moved toward the mean clock arrival"
set after [eco_snapshot $block]

# Find the nets whose pins changed or moved
# A cell that stays in place with its footprint marks only the nets that
# moved onto or off one of its pins, as buffer removal and pin swaps do.
proc eco_touched_nets {block before after} {
  set touched {}
  dict for {name cell} $after {
    set pins [lindex $cell 2]
    if {![dict exists $before $name]} {
      lappend touched {*}[dict values $pins]
      continue
    }
    set old_pins [lindex [dict get $before $name] 2]
    if {[lrange [dict get $before $name] 0 1] ne [lrange $cell 0 1]} {
      lappend touched {*}[dict values $pins] {*}[dict values $old_pins]
      continue
    }
    dict for {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        lappend touched $net
        if {[dict exists $old_pins $pin]} {
          lappend touched [dict get $old_pins $pin]
        }
      }
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[dict values [lindex $cell 2]]
    }
  }
  set nets {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Rip up the changed nets
proc eco_rip {block nets} {
  set ripped 0
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  return $ripped
}
set ripped [eco_rip $block [eco_touched_nets $block $before $after]]
puts "ECO: [dict size $after] cells, $ripped nets ripped up"

# Hold the kept wires off their nets while the global route ends
# The global router takes off the wires of every net on a cell that
# changed in the session, a change of Vt alone included (21,790 nets more
# than those ripped up in a trial at a 625 ps core period). The wires left
# are detached for that step and put back on their nets after it.
proc eco_end_global_route {block} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      lappend held $wire $net
    }
  }
  global_route -end_incremental
  foreach {wire net} $held {
    $wire attach $net
  }
  puts "ECO: wires of [expr {[llength $held] / 2}] nets kept"
}
eco_end_global_route $block

# Collect the nets whose wires reach into any of the boxes
proc eco_nets_in_boxes {block boxes} {
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set wire_box [$wire getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$wire_box xMin] <= $x1 && [$wire_box xMax] >= $x0 && [$wire_box yMin] <= $y1 && [$wire_box yMax] >= $y0} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Collect the nets at the router's markers
# A marker names the nets and cells it involves. One that names neither
# takes every wire whose box reaches into its own.
proc eco_marker_nets {block} {
  set nets {}
  set boxes {}
  set category [$block findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return $nets
  }
  foreach marker [$category getAllMarkers] {
    set named 0
    foreach source [$marker getSources] {
      switch [$source getTypeName] {
        dbNet {
          lappend nets $source
          set named 1
        }
        dbInst {
          foreach iterm [$source getITerms] {
            if {[$iterm getNet] ne "NULL"} {
              lappend nets [$iterm getNet]
              set named 1
            }
          }
        }
        dbITerm - dbBTerm {
          if {[$source getNet] ne "NULL"} {
            lappend nets [$source getNet]
            set named 1
          }
        }
      }
    }
    if {!$named} {
      set box [$marker getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes]} {
    lappend nets {*}[eco_nets_in_boxes $block $boxes]
  }
  return [lsort -unique $nets]
}

# Collect the nets around slow memory clock routes
# A memory clock net routed among the kept wires can detour. Trials read
# bank 6 at 88.7 ps over 21 um of M3, and bank 5 at 174.8 ps over 224 um
# of wire that other routes of the net cover in 52 um. Such a net is ripped
# up with every wire that reaches into the box of its pins widened by 1 um,
# which brought bank 6 to 38.0 ps.
proc eco_memory_clock_nets {block limit} {
  set nets {}
  set margin [$block getDbUnitsPerMicron]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set slew [get_property $clock_pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [[[$block findInst [get_full_name $macro]] findITerm clk] getNet]
    set box [$net getTermBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set around [eco_nets_in_boxes $block [list $area]]
    puts [format "ECO: %s at %.1f ps, %d nets around its route" [get_full_name $clock_pin] $slew [llength $around]]
    lappend nets $net {*}$around
  }
  return [lsort -unique $nets]
}

# Count the nets left without a wire
proc eco_unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Route the changed nets around the wires kept
# In run 21, routed around the kept wires, the changed nets held 20 to 30
# shorts at pair 3's channel mouth for ten minutes. A round that leaves
# violations therefore rips up the nets at its markers for the next, and a
# clean round rips up the memory clock nets over 60 ps at the slow corner.
# After three rounds with violations left every signal net is routed again
# from its guide, as the flow's own route does.
proc eco_route {block input_wires} {
  set route_rounds 3
  set memory_slew_limit 60.0
  set violations -1
  for {set round 1} {$round <= $route_rounds} {incr round} {
    set route_start [clock seconds]
    set unwired [eco_unwired $block]
    if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
          -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1} message]} {
      puts "ECO: route round $round stopped: $message"
      set violations -1
    } else {
      set violations [detailed_route_num_drvs]
    }
    puts [format "ECO: route round %d, %d nets routed, %d violations, %d nets rerouted so far, %d s" \
      $round $unwired $violations [eco_rerouted $block $input_wires] [expr {[clock seconds] - $route_start}]]
    if {$round == $route_rounds} break

    # Rip up the nets at the markers, and those of pins left without access
    if {$violations != 0} {
      set nets [eco_marker_nets $block]
      if {$violations < 0} {
        foreach token [regexp -all -inline {\S+/\S+} $message] {
          set iterm [$block findITerm [string trim $token ".,:'\"()"]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    } else {
      eco_extract after
      set nets [eco_memory_clock_nets $block $memory_slew_limit]
    }
    if {![llength $nets]} break
    global_route -start_incremental
    set ripped [eco_rip $block [lsort -unique $nets]]
    global_route -end_incremental
    puts "ECO: $ripped nets ripped up for route round [expr {$round + 1}]"
  }

  # Route every signal net again if the rounds left violations
  if {$violations == 0} {
    puts "ECO: route path: incremental, wires of the unchanged nets kept"
  } else {
    set cleared [eco_rip $block [$block getNets]]
    puts "ECO: route path: full reroute, $violations violations left after round $round, wires of $cleared nets taken off"
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
  }
  puts "ECO: [eco_rerouted $block $input_wires] nets rerouted, $violations router violations"

  # Fill again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return $violations
}
set violations [eco_route $block $input_wires]

# Time the result
eco_extract after
eco_report after

# Report the memory clock pins
set worst_pin ""
set worst_slew 0.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set slew [get_property $clock_pin slew_max]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_pin [get_full_name $clock_pin]
    set worst_slew $slew
  }
}
puts [format "ECO: worst memory clock pin slew %.1f ps at %s" $worst_slew $worst_pin]

# Upsize weak drivers on the paths into the memories
# The repair above times on placement estimates, which read the long wires
# of the bank write data far faster than the extraction: an INVx1 that
# drives 16 fF there read 178 ps of slew and left bank 0's wd_in[242]
# 17.5 ps short at 625 ps where the repair saw 8.3 ps to spare (run 55).
# Sized before that repair, the same cells sent it to resize 16,174 cells
# and to an SLVT share of 27.9% (run 56). So, on the routed extraction,
# each inverter or buffer whose output slew is over 80 ps, on a path into a
# memory input within 10 ps of setup, takes the one of the next four sizes
# of its own Vt that gives the path the most slack, where the memory input
# keeps 30 ps of hold. Its nets are then routed again.
remove_fillers
set before [eco_snapshot $block]
global_route -start_incremental
set memory_inputs {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend memory_inputs $pin
    }
  }
}
set driver_sizes {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
set sized 0
foreach path_end [find_timing_paths -path_delay max -to $memory_inputs -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max 10.0 -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 80.0} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^((INV|BUF)x\d+f?)_ASAP7_75t_(\w+)$} $master -> size kind vt]} continue
    set odb_cell [$block findInst [get_full_name $cell]]
    if {$odb_cell ne "NULL" && [$odb_cell isDoNotTouch]} continue
    set chosen $master
    set best [get_property $endpoint slack_max]
    set index [lsearch [dict get $driver_sizes $kind] $size]
    foreach candidate [lrange [dict get $driver_sizes $kind] [expr {$index + 1}] [expr {$index + 4}]] {
      if {![llength [get_lib_cells -quiet */${candidate}_ASAP7_75t_$vt]]} continue
      replace_cell $cell ${candidate}_ASAP7_75t_$vt
      set setup [get_property $endpoint slack_max]
      set hold [get_property $endpoint slack_min]
      if {$setup > $best && $hold >= 30.0} {
        set chosen ${candidate}_ASAP7_75t_$vt
        set best $setup
      }
    }
    replace_cell $cell $chosen
    if {$chosen ne $master} {
      incr sized
    }
  }
}
puts "ECO: $sized drivers on paths into the memories upsized"
detailed_placement
set ripped [eco_rip $block [eco_touched_nets $block $before [eco_snapshot $block]]]
puts "ECO: $ripped nets ripped up for the upsized drivers"
eco_end_global_route $block
if {$sized} {
  set violations [eco_route $block $input_wires]
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
eco_extract sized
eco_report "after the drivers into the memories"

# Speed up each clock's root chain by threshold voltage
# The buffers from a clock port to the tree's first branch carry every sink
# of that clock, so their delay adds to the insertion alone and cancels in
# every path within the clock. The tree builder made them RVT in run 55,
# 265 ps from clk_core to its first branch against 135 ps in SLVT in release
# 1.3. Each takes the SLVT cell of its own footprint, which keeps its wires.
foreach clock_port {clk_core clk_ring} {
  set net [[$block findBTerm $clock_port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} break
    if {$vt ne "SL"} {
      replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_SL
      puts "ECO: clock root [$inst getName] $master to ${base}_ASAP7_75t_SL"
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

# Count the SLVT share of standard cells
# Taps, fillers and decaps have no Vt choice and are left out, as sign-off
# counts them.
proc eco_slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^\w+_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavor]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Speed up the setup paths by threshold voltage
# Sign-off's extraction reads setup worse than the flow's (run 21: -10.3 ps
# in the flow's final report, -24.1 ps in sign-off on bank 0's read paths),
# and a repair with a 30 ps setup margin before routing left the router
# with 1,164 violations. The routed cells on every setup path within 35 ps
# therefore take the fastest Vt of their own footprint, which keeps every
# wire, on the worst paths first. A cell whose output has less than 20 ps
# of hold slack keeps its Vt, and swapping stops at an SLVT share of 26%,
# 2 points under the 28% limit on the routed DEF.
set vt_margin 35.0
set hold_guard 20.0
set slvt_cap 26.0
lassign [eco_slvt_count $block] slvt cells
set slvt_limit [expr {int(floor($cells * $slvt_cap / 100.0))}]
puts [format "ECO: SLVT share before the Vt passes %.2f%% (%d of %d standard cells)" \
  [expr {100.0 * $slvt / $cells}] $slvt $cells]
set swapped 0
set capped 0
for {set pass 0} {$pass < 3 && !$capped} {incr pass} {
  set changed 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $vt_margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      if {[llength $cell] != 1} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
      if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} continue
      set odb_cell [$block findInst [get_full_name $cell]]
      if {$odb_cell ne "NULL" && [$odb_cell isDoNotTouch]} continue
      set hold [get_property $pin slack_min]
      if {$hold eq "" || $hold < $hold_guard} continue
      if {$slvt >= $slvt_limit} {
        set capped 1
        break
      }
      replace_cell $cell ${base}_ASAP7_75t_SL
      incr slvt
      incr changed
    }
    if {$capped} break
  }
  incr swapped $changed
  puts [format "ECO: Vt pass %d, %d cells to SLVT" $pass $changed]
  if {$changed == 0} break
}
if {$capped} {
  puts "ECO: Vt passes stopped at the SLVT cap of $slvt_cap%"
}
lassign [eco_slvt_count $block] slvt cells
puts [format "ECO: SLVT share after the Vt passes %.2f%% (%d of %d standard cells, %d swapped)" \
  [expr {100.0 * $slvt / $cells}] $slvt $cells $swapped]
lassign [eco_report "after the Vt passes"] setup_after hold_after

# Slow down the hold paths by threshold voltage
# Run 31's round ended at +4.8 ps of hold and sign-off read -0.55 ps at FF,
# from an early-clocked gather register into a bank access register. The
# cells on every hold path within 8 ps take the next slower Vt of their own
# footprint, which keeps every wire, where their output keeps 30 ps of
# setup slack.
proc eco_slow_hold_paths {block path_ends setup_guard} {
  set slower {SL L L R}
  set changed 0
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
      set cell [get_cells -of_objects $pin]
      if {[llength $cell] != 1} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
      set target ${base}_ASAP7_75t_[dict get $slower $vt]
      if {![llength [get_lib_cells -quiet */$target]]} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $setup_guard} continue
      set odb_cell [$block findInst [get_full_name $cell]]
      if {$odb_cell ne "NULL" && [$odb_cell isDoNotTouch]} continue
      replace_cell $cell $target
      incr changed
    }
  }
  return $changed
}

set hold_margin 8.0
set setup_guard 30.0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed [eco_slow_hold_paths $block [find_timing_paths -path_delay min -group_path_count 400 \
                 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] $setup_guard]
  puts [format "ECO: hold pass %d, %d cells to a slower Vt" $pass $changed]
  if {$changed == 0} break
}

# Slow down the paths into the memories by threshold voltage
# The flow's extraction reads the wide wires into the memory clock pins up
# to 30 ps faster at FF than sign-off's, so a memory input that kept 24 ps
# of hold here read -5.1 ps in sign-off (run 48), and the passes above,
# which take the worst paths of the whole block, never reach it. The cells
# on every path into a memory input within 30 ps of hold take the next
# slower Vt of their own footprint where their output keeps 30 ps of setup
# slack. Hold buffers there moved the bank write data routes of pair 0
# and missed 625 ps by 8.1 to 27.7 ps (runs 49 and 50).
set memory_hold_margin 30.0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed [eco_slow_hold_paths $block [find_timing_paths -path_delay min -to $memory_inputs \
                 -group_path_count 2000 -endpoint_path_count 1 -slack_max $memory_hold_margin -sort_by_slack] \
                 $setup_guard]
  puts [format "ECO: memory hold pass %d, %d cells to a slower Vt" $pass $changed]
  if {$changed == 0} break
}
lassign [eco_report "after the hold passes"] setup_after hold_after
lassign [eco_slvt_count $block] slvt cells
puts [format "ECO: SLVT share at the end %.2f%% (%d of %d standard cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
puts "ECO: router violations [detailed_route_num_drvs]"
puts "ECO: round took [expr {[clock seconds] - $round_start}] s"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
