# Post-tree timing

# Read the constraints again with the tree built
# Port budgets then count from the mean register arrival at each corner.
set ::clock_tree_built 1
source $::env(SCE_SDC_FILE)
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late
proc sce_arrival {pin_name {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc sce_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sce_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the net that a gate or port drives above a tree
proc sce_tree_root {net} {
  while {1} {
    set driver [sce_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Clone broadcast registers
source $::env(SCE_CLONE_TCL)

# Build the tree again with the copies
# The copies start on their register's clock net, which can lie far from
# them. The tree builder replaces the first tree and gives them leaves near
# by.
set tree_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set ::scan_procs_only 1
source [file join [file dirname [info script]] scan_stitch.tcl]
set block [ord::get_db_block]

# Schedule the read select and write-gather registers early
# These stages only copy registers outward and had far more setup slack than
# the rest of the pipeline. Their clock pins get a negative latency, which
# the tree builder turns into real skew and then removes.
set early_flops {}
foreach inst [$block getInsts] {
  switch [early_rank $inst] {
    1 { set lead $::env(SCE_SELECT_CLOCK_LEAD) }
    2 { set lead $::env(SCE_GATHER_CLOCK_LEAD) }
    default { continue }
  }
  set_clock_latency [expr {-$lead}] [get_pins [$inst getName]/CLK]
  lappend early_flops $inst
}
clock_tree_synthesis {*}$tree_args
detailed_placement
estimate_parasitics -placement

# Stitch the core chains again
# Each copy was threaded after its register, which leaves the core chains
# uneven. They are stitched again from the placed flops, copies included, and
# the scan_en tree is rebuilt over the new SE pins. The ring chain stays.
write_chain_report [stitch_core_chains] [llength [scan_flops clk_ring]]
check_scan_inputs
build_scan_enable_tree
global_connect
detailed_placement
estimate_parasitics -placement
sce_measure_clones

# Find the memory clock sinks
# The sink of a macro is the top of the chain that clocks it alone: the
# buffers that the tree put before its pin and, for a bank, its own clock
# gate. Moving that pin moves the whole chain.
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set iterm $clock_pin
  while {1} {
    set net [$iterm getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] > 1} break
    set driver [sce_driver $net]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match BUF* $driver_master]} {
      set iterm [$driver_inst findITerm A]
    } elseif {[string match ICG* $driver_master]} {
      set iterm [$driver_inst findITerm CLK]
    } else {
      break
    }
  }
  lappend sinks [list [$inst getName] $iterm [sce_pin_name $clock_pin]]
  puts "Memory clock sink: [$inst getName] at [sce_pin_name $iterm]"
}

proc sce_memory_mean {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [sce_arrival [lindex $sink 2]]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Build the memory tree behind a copy of the engine gate
# The memory sinks leave the register tree for a tree of their own, driven by
# a copy of the engine clock gate with the same clock and enables, so that the
# memories stay behind the same gating. The tree builder balances the memories
# among themselves and leaves the register tree as it stands.
set register_root [sce_tree_root [[lindex $sinks 0 1] getNet]]
set engine_gate [[sce_driver $register_root] getInst]
set memory_gate [odb::dbInst_create $block [$engine_gate getMaster] "[$engine_gate getName]_memory"]
foreach iterm [$engine_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    [$memory_gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
}
set memory_net [odb::dbNet_create $block memory_clock_root]
$memory_net setSigType CLOCK
[$memory_gate findITerm GCLK] connect $memory_net
foreach sink $sinks {
  set iterm [lindex $sink 1]
  $iterm disconnect
  $iterm connect $memory_net
}
lassign [$engine_gate getLocation] gate_x gate_y
$memory_gate setLocation $gate_x $gate_y
$memory_gate setPlacementStatus PLACED
global_connect
clock_tree_synthesis -clk_nets memory_clock_root {*}$tree_args
estimate_parasitics -placement

# Widen the wires into the memory clock pins
# A memory's clock pin lies at the far end of its pin edge, about 84 um from
# the spine, and the pair channels hold no rows for a buffer near it. At the
# minimum width that wire and the pin's 25 fF gave up to 90 ps of slew at
# typical, so its runs on M5 and M7 take wires nine times as wide, the
# third width that those layers allow (five times left 63 ps at SS), and M6
# five times. M4 keeps its own width, because a wide M4 wire at the pin
# breaks the spacing to the macro's edge and its supply.
create_ndr -name memory_clock -width {M5 0.216 M6 0.16 M7 0.288} -spacing {M5 0.048 M6 0.064 M7 0.064}
foreach sink $sinks {
  set macro_net [[[$block findInst [lindex $sink 0]] findITerm clk] getNet]
  assign_ndr -ndr memory_clock -net [$macro_net getName]
}

# Size the chains before the memory pins
# The tree builder puts a wide buffer behind each bank's clock gate, and the
# gate drives its input slowly. Each buffer between the sink and its macro
# takes the size that gives the macro pin the earliest arrival within the
# clock slew aim of 60 ps at the slow corner, which keeps the pin under the
# sign-off limit at typical.
proc sce_pin_slew {pin_name} {
  set slew [get_property [get_pins $pin_name] slew_max]
  return [expr {$slew eq "" ? 0 : $slew}]
}

set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
foreach sink $sinks {
  lassign $sink macro iterm macro_pin
  set net [[[$block findInst $macro] findITerm clk] getNet]
  while {[$net getName] ne "memory_clock_root"} {
    set driver [sce_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF.*_ASAP7_75t_(\w+)$} $master_name -> vt]} {
      set best $master_name
      set best_arrival [sce_arrival $macro_pin]
      set best_slew [sce_pin_slew $macro_pin]
      foreach size $sizes {
        set candidate [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
        if {$candidate eq "NULL"} continue
        $inst swapMaster $candidate
        estimate_parasitics -placement
        set arrival [sce_arrival $macro_pin]
        set slew [sce_pin_slew $macro_pin]
        if {($slew <= 60 && ($best_slew > 60 || $arrival < $best_arrival)) || ($best_slew > 60 && $slew < $best_slew)} {
          set best_arrival $arrival
          set best_slew $slew
          set best [$candidate getName]
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      estimate_parasitics -placement
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
}
estimate_parasitics -placement

# Set the lead with delay buffers
# Buffers go in one at a time at the net that clocks both gates: before the
# memory gate while the lead is too long, and before everything else on that
# net, the free-running registers included, while it is too short.
set lead_aim $::env(SCE_MACRO_CLOCK_LEAD)
set shared_net [[$memory_gate findITerm CLK] getNet]
lassign [[[sce_driver $shared_net] getInst] getLocation] delay_x delay_y
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set memory_clock [$memory_gate findITerm CLK]
set memory_entry $memory_clock
for {set stage 0} {$stage <= 8} {incr stage} {
  set register_mean [mean_clock_arrival clk_core slow]
  set memory_mean [sce_memory_mean $sinks]
  set lead [expr {$register_mean - $memory_mean}]
  puts [format "Memory clocks, %d delay buffers: register mean %.1f ps, memory mean %.1f ps, lead %.1f ps" \
    $stage $register_mean $memory_mean $lead]
  if {abs($lead - $lead_aim) <= 10 || $stage == 8} break
  set delay [odb::dbInst_create $block $delay_master "clk_core_delay_$stage"]
  set delay_net [odb::dbNet_create $block "clk_core_delayed_$stage"]
  $delay_net setSigType CLOCK
  if {$lead > $lead_aim} {
    set source_net [$memory_clock getNet]
    set moved [list $memory_clock]
    if {$source_net eq $shared_net} {
      set memory_entry [$delay findITerm A]
    }
  } else {
    set source_net $shared_net
    set moved {}
    foreach iterm [$shared_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $memory_entry} {
        lappend moved $iterm
      }
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay findITerm A] connect $source_net
  [$delay findITerm Y] connect $delay_net
  $delay setLocation $delay_x $delay_y
  $delay setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core slow]

# Report the memory clock lead
foreach sink $sinks {
  lassign $sink macro iterm macro_pin
  set arrival [sce_arrival $macro_pin]
  puts [format "Memory clock: %-45s %7.1f ps, lead %5.1f ps" $macro $arrival [expr {$register_mean - $arrival}]]
}

# Report the leads that the tree gave
foreach rank {1 2} name {select gather} {
  foreach scene {slow fast} {
    set total 0.0
    set count 0
    foreach flop $early_flops {
      if {[early_rank $flop] != $rank} continue
      set total [expr {$total + [sce_arrival [$flop getName]/CLK $scene]}]
      incr count
    }
    puts [format "Early registers: %d %s registers, lead %.1f ps at the %s corner" $count $name \
      [expr {[mean_clock_arrival clk_core $scene] - $total / $count}] $scene]
  }
}

# Delay the shift hops out of the early registers
# An early register that feeds a later-clocked flop's scan input would break
# shift hold by its lead. Hold buffers go in before that scan input, enough
# for the lead at the fast corner plus twice the hold margin, at 10 ps a
# stage. Within a strip the select registers run ahead of the gather
# registers, so only a chain's hop out of the run needs them.
set hop_count 0
set hop_stages 0
foreach flop $early_flops {
  set net [[$flop findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} continue
    set next [$iterm getInst]
    set lead [expr {[sce_arrival [$next getName]/CLK fast] - [sce_arrival [$flop getName]/CLK fast]}]
    if {$lead <= $::env(HOLD_SLACK_MARGIN)} continue
    set stages [expr {int(ceil(($lead + 2 * $::env(HOLD_SLACK_MARGIN)) / 10.0))}]
    lassign [$next getLocation] x y
    set feed $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] "early_shift_hold_${hop_count}_$stage"]
      set chain_net [odb::dbNet_create $block "early_shift_hold_net_${hop_count}_$stage"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $chain_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $chain_net
    }
    $iterm disconnect
    $iterm connect $feed
    puts [format "Early registers: shift hop %s to %s, %.1f ps at FF, %d hold buffers" \
      [$flop getName] [$next getName] $lead $stages]
    incr hop_count
    incr hop_stages $stages
  }
}
puts "Early registers: $hop_count shift hops delayed with $hop_stages hold buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Meet memory input hold at the shared driver
# Where a bus bit feeds several memories, the delay that their input hold
# needs goes in once, as a chain of hold buffers after the bit's driver that
# feeds the memory pins alone. Left to the repair, each pin would get buffers
# of its own. A stage is taken as 10 ps at the fast corner, and the repair
# pads what is left.
set hold_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set chain_count 0
set chain_stages 0
foreach net [$block getNets] {
  set memory_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
        && [[$iterm getMTerm] getName] ne "clk"} {
      lappend memory_pins $iterm
    }
  }
  if {[llength $memory_pins] < 2} continue
  set worst 1e9
  foreach iterm $memory_pins {
    set slack [get_property [get_pins [sce_pin_name $iterm]] slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst >= $hold_margin} continue
  set stages [expr {int(ceil(($hold_margin - $worst) / 10.0))}]
  set driver [sce_driver $net]
  set anchor_inst [[lindex $memory_pins 0] getInst]
  if {$driver ne "NULL"} {
    set anchor_inst [$driver getInst]
  }
  lassign [$anchor_inst getLocation] x y
  set feed $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $hold_master "memory_hold_${chain_count}_$stage"]
    set chain_net [odb::dbNet_create $block "memory_hold_net_${chain_count}_$stage"]
    foreach iterm $memory_pins {
      $iterm disconnect
      $iterm connect $chain_net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $chain_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $chain_net
  }
  incr chain_count
  incr chain_stages $stages
}
puts "Memory hold: $chain_count bus bits delayed at their drivers with $chain_stages hold buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# Repair slew and load, then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Record the cloned registers
sce_write_clone_record $::env(SCE_CLONE_RECORD)

# Report the repaired tree
# The flow reported this stage before the hook ran, so the figures are
# written again.
report_metrics 4 "cts final"
