# Global route settings

# Reserve little on every layer
# The read-mux concentrator at the banks' centroid and the logic along the
# top edge of the south banks fill their horizontal tracks, and the
# platform's reserve of a quarter of each layer leaves them over capacity.
# M3 keeps a small share for pin access, and M2 keeps none. The channel
# between bank 3 and the difference map carries the routes between the four
# east banks and the spine, and fills M2, M4 and M6 to within a track. A 5%
# share on M2 left one to three edges there over the share alone, with free
# tracks, which detailed routing always cleared.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4-M7 0.0

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(SCE_SDC_FILE)

proc grt_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $pin_name]}
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

proc grt_lead {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set total [expr {$total + [grt_arrival [$inst getName]/clk]}]
      incr count
    }
  }
  return [expr {[mean_clock_arrival clk_core slow] - $total / $count}]
}

# Route once to time the memory clocks
# The memory tree's long wires come out faster on their routes than the
# placement estimate, which lengthens the lead set after the tree. The delay
# buffers before the memory gate are set again on global routes, ahead of the
# flow's own routing and repair.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set block [ord::get_db_block]
set memory_gate [[lindex [lmap iterm [[$block findNet memory_clock_root] getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]}
}] 0] getInst]
set memory_clock [$memory_gate findITerm CLK]
# The memory clocks' widened wires are priced here at the layers' own
# width, so they come out faster once routed. The lead is aimed short by
# that gain.
set lead_aim [expr {$::env(SCE_MACRO_CLOCK_LEAD) - $::env(SCE_MACRO_CLOCK_ROUTE_GAIN)}]
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
for {set step 0} {$step <= 6} {incr step} {
  set lead [grt_lead]
  puts [format "Memory clocks on global routes, step %d: lead %.1f ps" $step $lead]
  if {abs($lead - $lead_aim) <= 10 || $step == 6} break
  set source_net [$memory_clock getNet]
  set driver [lindex [lmap iterm [$source_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  global_route -start_incremental
  if {$lead > $lead_aim} {

    # Add a delay buffer before the memory gate
    set delay [odb::dbInst_create $block $delay_master "clk_core_memory_delay_$step"]
    set delay_net [odb::dbNet_create $block "clk_core_memory_delayed_$step"]
    $delay_net setSigType CLOCK
    $memory_clock disconnect
    $memory_clock connect $delay_net
    [$delay findITerm A] connect $source_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$memory_gate getLocation]
    $delay setPlacementStatus PLACED
  } elseif {$driver ne "" && [string match clk_core_*delay* [[$driver getInst] getName]]
            && [llength [$source_net getITerms]] == 2} {

    # Take out the delay buffer before the memory gate
    set delay [$driver getInst]
    set upstream [[$delay findITerm A] getNet]
    $memory_clock disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $source_net
    $memory_clock connect $upstream
  } else {
    global_route -end_incremental
    puts "Memory clocks: no delay buffer left before the memory gate"
    break
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Move the chain ends into the port registers' clock window
# A chain's first and last flops are port registers of the scan ports, and
# the port register skew counts them. Run 17's chain ends were clocked up to
# 17 ps before the earliest functional port register. Arrivals are read
# here, after the memory lead is set on global routes, since the lead's
# delay buffers move the registers that share the memory gate's clock net.
# An end flop outside the window trades places with the nearest flop of its
# chain, at least two places away, that lies 2 ps inside it, which leaves
# room for routing: the two flops swap their scan inputs, and the flops
# after them swap theirs.
proc sce_late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The scan input that a flop's output reaches, through repeaters, or the
# input of the buffer that drives the given port
proc sce_scan_successor {flop port_driver} {
  set pending [list [[$flop findITerm QN] getNet]]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {$inst eq $port_driver} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc sce_chain_order {chain} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm "scan_core_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_core_out\[$chain\]"] getNet]
  set port_driver [[lindex [lmap i [$out_net getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0] getInst]

  # The first flop's scan input hangs on the port net, through repeaters
  set pending [list $in_net]
  set first {}
  while {[llength $pending] && ![llength $first]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set first $iterm
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  if {$first eq {}} {
    error "chain $chain: no flop on scan_core_in\[$chain\]"
  }

  # Each entry is {flop, its scan input, the input that its output feeds}
  set order {}
  set input $first
  while {1} {
    set flop [$input getInst]
    set next [sce_scan_successor $flop $port_driver]
    if {[llength $next] != 1} {
      error "chain $chain: [$flop getName] feeds [llength $next] scan inputs"
    }
    lappend order [list $flop $input [lindex $next 0]]
    if {[[lindex $next 0] getInst] eq $port_driver} break
    set input [lindex $next 0]
    if {[llength $order] > 100000} {
      error "chain $chain does not end"
    }
  }
  return $order
}

proc sce_swap_chain_places {order i j} {
  lassign [lindex $order $i] flop_i in_i succ_i
  lassign [lindex $order $j] flop_j in_j succ_j
  set net_in_i [$in_i getNet]
  set net_in_j [$in_j getNet]
  set net_out_i [$succ_i getNet]
  set net_out_j [$succ_j getNet]
  foreach iterm [list $in_i $in_j $succ_i $succ_j] {
    $iterm disconnect
  }
  $in_i connect $net_in_j
  $in_j connect $net_in_i
  $succ_i connect $net_out_j
  $succ_j connect $net_out_i
}

set functional_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
                         {^(clk_core|clk_ring|rst_core_n|rst_ring_n|scan_en|scan_.*)(\[\d+\])?$}]
set functional_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] \
                          {^scan_.*(\[\d+\])?$}]
set core_registers [dict create]
foreach register [all_registers -clock [get_clocks clk_core] -edge_triggered] {
  dict set core_registers [get_full_name $register] 1
}
set port_arrivals {}
foreach cell [concat [get_fanout -from [get_ports $functional_inputs] -endpoints_only -only_cells] \
                [get_fanin -to [get_ports $functional_outputs] -startpoints_only -only_cells]] {
  if {[dict exists $core_registers [get_full_name $cell]]} {
    lappend port_arrivals [get_property [get_pins -of_objects $cell -filter "is_register_clock"] arrival_max_rise]
  }
}
if {![llength $port_arrivals]} {
  error "no functional clk_core port register found"
}
set window_low [tcl::mathfunc::min {*}$port_arrivals]
set window_high [tcl::mathfunc::max {*}$port_arrivals]
puts [format "Scan chain ends: %d functional port registers, window %.1f to %.1f ps" \
        [llength $port_arrivals] $window_low $window_high]
set moved 0
for {set chain 0} {$chain < $::env(SCE_CORE_CHAINS)} {incr chain} {
  set order [sce_chain_order $chain]
  set last [expr {[llength $order] - 1}]
  foreach {end step} [list 0 1 $last -1] {
    set flop [lindex $order $end 0]
    set arrival [sce_late_arrival [$flop findITerm CLK]]
    if {$arrival >= $window_low && $arrival <= $window_high} continue
    if {[string match *sync_s* [$flop getName]]} {
      puts [format "Scan chain %d: %s (%.1f ps) is a synchronizer stage and stays" $chain [$flop getName] $arrival]
      continue
    }
    set partner -1
    for {set place [expr {$end + 2 * $step}]} {abs($place - $end) <= 400 && $place > 0 && $place < $last} {incr place $step} {
      set candidate [lindex $order $place 0]
      if {[string match *sync_s* [$candidate getName]]} continue
      set candidate_arrival [sce_late_arrival [$candidate findITerm CLK]]
      if {$candidate_arrival >= $window_low + 2.0 && $candidate_arrival <= $window_high - 2.0} {
        set partner $place
        break
      }
    }
    if {$partner < 0} {
      puts [format "Scan chain %d: %s (%.1f ps) stays, no flop within 400 places lies 2 ps inside the window" \
              $chain [$flop getName] $arrival]
      continue
    }
    sce_swap_chain_places $order [expr {min($end, $partner)}] [expr {max($end, $partner)}]
    puts [format "Scan chain %d: %s (%.1f ps) trades places with %s (%.1f ps)" $chain [$flop getName] $arrival \
            [[lindex $order $partner 0] getName] [sce_late_arrival [[lindex $order $partner 0] findITerm CLK]]]
    incr moved
    set order [sce_chain_order $chain]
  }
  puts "Scan chain $chain: [llength $order] flops traced after the ends were checked"
}
puts "Scan chain ends: $moved end flops moved"
