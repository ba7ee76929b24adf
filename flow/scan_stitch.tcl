# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]

# Order flops along a chain
# The chain climbs the west half of its strip in bands, serpentine, and
# comes back down the east half, so that both ends lie at the south edge.
proc order_by_location {flops} {
  set band [expr {int(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $row $key $flop]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list [expr {-$row}] $key $flop]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $down]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Keep synchronizer pairs together
# A first stage feeds only its own second stage, so it is never the end of a
# chain and never drives another flop's SI. The pair is found by name.
proc glue_synchronizers {order} {
  upvar block block
  set second_of [dict create]
  foreach flop $order {
    set name [$flop getName]
    if {![string match *sync_s1* $name]} continue
    set second [$block findInst [string map {sync_s1 sync_s2} $name]]
    if {$second eq "NULL"} {
      error "no second stage for $name"
    }
    dict set second_of $name $second
  }
  set result {}
  foreach flop $order {
    set name [$flop getName]
    if {[string match *sync_s2* $name]
        && [$block findInst [string map {sync_s2 sync_s1} $name]] ne "NULL"} continue
    lappend result $flop
    if {[dict exists $second_of [$flop getName]]} {
      lappend result [dict get $second_of [$flop getName]]
    }
  }
  return $result
}

# Keep the early-clocked registers together
# The read select and write-gather registers are clocked ahead of the rest
# of the tree, the gather furthest, so a shift hop out of them needs hold
# delay. Each strip threads its select registers and then its gather
# registers as one run, at the place of the first, which leaves one such hop
# to a chain.
proc early_rank {inst} {
  # Cloning leaves inverters named after their register, which have no clock
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set name [$inst getName]
  if {[regexp {^u_compound\.read_select_s2\\?\[} $name]} {
    return 1
  }
  if {[regexp {^u_compound\.write_(low_s8|high_s9)\\?\[} $name]} {
    return 2
  }
  return 0
}

proc group_early_flops {order} {
  set early {}
  foreach rank {1 2} {
    lappend early {*}[lmap flop $order {expr {[early_rank $flop] == $rank ? $flop : [continue]}}]
  }
  set result {}
  set threaded 0
  foreach flop $order {
    if {[early_rank $flop] == 0} {
      lappend result $flop
    } elseif {!$threaded} {
      lappend result {*}$early
      set threaded 1
    }
  }
  return $result
}

# Make a net for an output pin that has none
proc output_net {iterm} {
  upvar block block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie cell left without loads
proc remove_idle_tie {net} {
  if {$net eq "NULL"} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set tie [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Drive a scan output port from the last flop
# A buffer keeps the port load off the flop's functional net.
proc drive_port {port_name flop} {
  upvar block block db db
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]

  # Keep brackets out of new names, which parasitics readers take as bus bits
  set base [string map {[ _ ] {}} $port_name]

  # Move the buffer of an earlier stitch to the new last flop
  set buffer [$block findInst "${base}_buffer"]
  if {$buffer ne "NULL"} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [output_net [$flop findITerm QN]]
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    return
  }

  # Give the port a net of its own
  # Synthesis drives the tied scan outputs through buffers or straight from a
  # constant net that other loads share, such as the test enables of inferred
  # clock gates. A buffer or tie cell left driving nothing is removed, so
  # that no net keeps the port's name, and a shared net keeps its driver.
  $port disconnect
  set iterms [$port_net getITerms]
  if {[llength $iterms] == 1 && [llength [$port_net getBTerms]] == 0} {
    set driver [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set constant [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $port_net
      remove_idle_tie $constant
    } else {
      remove_idle_tie $port_net
    }
  }

  # Rename a shared constant net that still bears the port's name
  # Written out as Verilog it would otherwise drive the port a second time.
  set old_net [$block findNet $port_name]
  if {$old_net ne "NULL"} {
    $old_net rename "${base}_constant"
  }

  set port_net [odb::dbNet_create $block "${base}_scan"]
  $port connect $port_net
  regexp {_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  set buffer [odb::dbInst_create $block $buffer_master "${base}_buffer"]
  [$buffer findITerm A] connect [output_net [$flop findITerm QN]]
  [$buffer findITerm Y] connect $port_net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Connect one chain
proc stitch {in_port out_port flops} {
  upvar block block db db
  set port_net [[$block findBTerm $in_port] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $port_net
  }
  set previous $port_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
  }
  drive_port $out_port [lindex $flops end]
}

# Collect scan flops by clock
proc scan_flops {clock} {
  upvar block block
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Remove buffers and inverters left driving nothing
proc remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Stitch the core chains
# The core flops are split by x into strips of equal count, one chain each.
proc stitch_core_chains {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chain_count $::env(SCE_CORE_CHAINS)
  set core_flops [scan_flops clk_core]

  # Free the scan inputs of an earlier stitch
  foreach flop $core_flops {
    [$flop findITerm SI] disconnect
  }
  remove_idle_repeaters

  set sorted {}
  foreach flop $core_flops {
    lappend sorted [list [lindex [$flop getLocation] 0] $flop]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set total [llength $sorted]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip {}
    foreach entry [lrange $sorted $first $last] {
      lappend strip [lindex $entry 1]
    }
    set order [glue_synchronizers [group_early_flops [order_by_location $strip]]]
    stitch scan_core_in\[$chain\] scan_core_out\[$chain\] $order
    lappend lengths [llength $order]
  }
  return $lengths
}

# Write the chain report
proc write_chain_report {core_lengths ring_length} {
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set chain 0
  foreach length $core_lengths {
    puts $report "scan_core_in\[$chain\] scan_core_out\[$chain\] clk_core $length"
    incr chain
  }
  puts $report "scan_ring_in scan_ring_out clk_ring $ring_length"
  close $report
  puts "Scan chains: core [join $core_lengths { }], ring $ring_length flops"
}

# Check every scan flop is on a chain
proc check_scan_inputs {} {
  set open_inputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      puts "Scan flop [$inst getName] is on no chain"
      incr open_inputs
    }
  }
  if {$open_inputs > 0} {
    error "$open_inputs scan flops are on no chain"
  }
}

# Split placed items by place
# Each item is {iterm x y}. A set is cut at the median of its longer side
# until no part holds more than the limit.
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $cut-1] $limit] [split_by_place [lrange $sorted $cut end] $limit]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Build the scan enable tree
# scan_en reaches the SE pin of every scan flop, the test enable of every
# clock gate and a few gates of the memory enables. Its loads are grouped by
# place, at most 32 to a leaf buffer and eight leaves to a buffer above them.
# Higher levels join pairs, which keeps each branch near 100 um, and a line
# of buffers at most 100 um apart brings the port to the top of the tree.
# Any earlier tree is taken down first, the port buffer included.
proc build_scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]

  # Take down the buffers and inverters under the port
  # Repair during placement may have grown the net into buffers and inverter
  # pairs. Every load must see scan_en itself, never its complement.
  set loads {}
  set buffers {}
  set nets {}
  set pending [list $port_net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend pending $output [expr {[string match *INV* $master] ? !$parity : $parity}]
        }
      } elseif {$parity} {
        error "[$inst getName] takes scan_en inverted"
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }

  # Group the loads level by level
  set master [$db findMaster BUFx4_ASAP7_75t_R]
  set items [lmap iterm $loads {list $iterm {*}[pin_location $iterm]}]
  set limits {32 8}
  set tree {}
  for {set level 0} {$level == 0 || [llength $items] > 1} {incr level} {
    set limit [expr {$level < [llength $limits] ? [lindex $limits $level] : 2}]
    set next {}
    set index 0
    foreach group [split_by_place $items $limit] {
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        [lindex $item 0] connect $net
      }
      set x [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
      set y [expr {int([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      lappend tree $buffer
      incr index
    }
    set items $next
  }

  # Bring the port to the top
  lassign [lindex $items 0] top_input top_x top_y
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($top_x - $port_x) + abs($top_y - $port_y)}]
  set count [expr {max(1, int(ceil($distance / (100.0 * $dbu))))}]
  set feed $port_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "scan_enable_root_$index"]
    set net [odb::dbNet_create $block "scan_enable_root_net_$index"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set x [expr {int($port_x + ($top_x - $port_x) * $index / double($count))}]
    set y [expr {int($port_y + ($top_y - $port_y) * $index / double($count))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    set feed $net
  }
  $top_input connect $feed
  global_connect
  estimate_parasitics -placement

  # Size each buffer for its worst load pin
  # The aim of 150 ps on placement estimates leaves room for routing detours
  # under the sign-off slew limit of 320 ps at the slow corner. The functional
  # constraints hold scan_en at 0, which leaves its nets without transitions,
  # so the hold is lifted while the slews are read.
  set slew_aim 150
  set sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  unset_case_analysis [get_ports scan_en]
  for {set pass 0} {$pass < [llength $sizes]} {incr pass} {
    set changed 0
    set worst 0
    foreach buffer $tree {
      set slew [tree_load_slew $buffer]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $slew_aim} continue
      regexp {^(BUFx\w+)_ASAP7} [[$buffer getMaster] getName] -> size
      set position [lsearch $sizes $size]
      if {$position < [llength $sizes] - 1} {
        $buffer swapMaster [$db findMaster [lindex $sizes $position+1]_ASAP7_75t_R]
        incr changed
      }
    }
    puts [format "Scan enable: pass %d, worst load slew %.1f ps, %d buffers upsized" $pass $worst $changed]
    if {$changed == 0} break
    estimate_parasitics -placement
  }
  set_case_analysis 0 [get_ports scan_en]

  # Keep repair from resizing or removing the buffers
  # The nets stay open to changes, because later steps add loads to them,
  # such as the memory clock gate's copy.
  foreach buffer $tree {
    $buffer setDoNotTouch 1
  }
  puts "Scan enable: [llength $loads] loads under [llength $tree] buffers"
}

proc tree_load_slew {buffer} {
  set worst 0
  set net [[$buffer findITerm Y] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Stop here when sourced for the procs after the clock tree
if {[info exists ::scan_procs_only] && $::scan_procs_only} {
  return
}

# Stitch all chains
set core_lengths [stitch_core_chains]
set ring_flops [scan_flops clk_ring]
set order [glue_synchronizers [order_by_location $ring_flops]]
stitch scan_ring_in scan_ring_out $order
write_chain_report $core_lengths [llength $order]
check_scan_inputs

# Distribute scan_en
build_scan_enable_tree
global_connect
estimate_parasitics -placement
