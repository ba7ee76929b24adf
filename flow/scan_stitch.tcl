# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCE_CORE_CHAINS)
set band [expr {int(10.0 * $dbu)}]

# Order flops along a chain
# The chain climbs the west half of its strip in bands, serpentine, and
# comes back down the east half, so that both ends lie at the south edge.
proc order_by_location {flops} {
  upvar band band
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

  # Keep brackets out of new names, which parasitics readers take as bus bits
  set base [string map {[ _ ] {}} $port_name]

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
set core_flops [scan_flops clk_core]
set ring_flops [scan_flops clk_ring]
puts "Scan stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# Split core flops into strips
set sorted {}
foreach flop $core_flops {
  lappend sorted [list [lindex [$flop getLocation] 0] $flop]
}
set sorted [lsort -integer -index 0 $sorted]
set total [llength $sorted]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip {}
  foreach entry [lrange $sorted $first $last] {
    lappend strip [lindex $entry 1]
  }
  set order [glue_synchronizers [order_by_location $strip]]
  stitch scan_core_in\[$chain\] scan_core_out\[$chain\] $order
  puts $report "scan_core_in\[$chain\] scan_core_out\[$chain\] clk_core [llength $order]"
}

# Stitch the ring chain
set order [glue_synchronizers [order_by_location $ring_flops]]
stitch scan_ring_in scan_ring_out $order
puts $report "scan_ring_in scan_ring_out clk_ring [llength $order]"
close $report

# Check every scan flop is on a chain
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    puts "Scan flop [$inst getName] is on no chain"
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "$open_inputs scan flops are on no chain"
}
global_connect
estimate_parasitics -placement
