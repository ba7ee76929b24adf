# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find macro rows
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set south_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  if {[$box yMin] == 0 || [$box yMin] < [[$block getDieArea] yMax] / 4} {
    set south_top [expr {max($south_top, [$box yMax])}]
    lappend south_banks [list [$box xMin] [$box xMax]]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}

# Find south pin gap
set widest 0
set previous_end 0
foreach bank [lsort -integer -index 0 $south_banks] {
  lassign $bank x_min x_max
  if {$x_min - $previous_end > $widest} {
    set widest [expr {$x_min - $previous_end}]
    set gap_start $previous_end
    set gap_end $x_min
  }
  set previous_end [expr {max($previous_end, $x_max)}]
}

proc microns {value} {
  upvar dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Keep pins clear of the macros' keep-outs
set margin [expr {int(4.0 * $dbu)}]
set west_range "[microns [expr {$south_top + $margin}]]-[microns [expr {$north_bottom - $margin}]]"
set east_range "[microns [expr {$south_top + $margin}]]-[expr {$::env(SCE_NOTCH_Y) - 4.0}]"
set south_range "[microns [expr {$gap_start + $margin}]]-[microns [expr {$gap_end - $margin}]]"
puts "Pin ranges: west $west_range, east $east_range, south $south_range"

# Samples in, frame start, core clock and reset
set_io_pin_constraint -region left:$west_range \
  -pin_names [get_ports {si_* frame_start clk_core rst_core_n}]

# Compound out
set_io_pin_constraint -region right:$east_range -pin_names [get_ports {co_*}]

# Ring, ring clock and reset, scan
set_io_pin_constraint -region bottom:$south_range \
  -pin_names [get_ports {ring_* clk_ring rst_ring_n scan_*}]

# Keep release 1.2's pin places
# The pins were frozen with the outline, and the integrated top takes the
# block's abstract as it stands, so every signal pin is placed where the
# release 1.2 abstract has it. The placer then has no pin left to move.
source $::env(SCE_PIN_PLACES)
