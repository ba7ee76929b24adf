# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set notch_x $::env(SCE_NOTCH_X)
set channel $::env(SCE_PAIR_CHANNEL)

# Collect macros by master
set banks [dict create]
set row_buffers [dict create]
set difference_map {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -- $master {
    fakeram7_256x256 {
      regexp {g_bank\W*(\d+)} $name -> index
      dict set banks $index $inst
    }
    fakeram7_64x256 {
      regexp {g_sram\W*(\d+)} $name -> index
      dict set row_buffers $index $inst
    }
    fakeram_256x64 {
      set difference_map $inst
    }
  }
}
if {[dict size $banks] != 16 || [dict size $row_buffers] != 2 || $difference_map eq ""} {
  error "expected 16 banks, 2 row buffers and 1 difference map, found [dict size $banks], [dict size $row_buffers] and [llength $difference_map]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]

# Keep pairs apart
# Back-to-back banks of neighbouring pairs would abut, and the router then
# counts their edge obstructions on M1 to M4 as spacing faults.
set pair_gap $::env(SCE_PAIR_GAP)

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Place one facing pair
# Bank pins are on the west edge in R0. The west bank of a pair is mirrored so
# that both pin edges face the shared channel. South banks are also flipped
# top to bottom, which turns their read-data pins toward the spine.
proc place_pair {west east x y row} {
  upvar bank_width bank_width channel channel
  if {$row eq "south"} {
    set west_orient R180
    set east_orient MX
  } else {
    set west_orient MY
    set east_orient R0
  }
  place_macro -macro_name [$west getName] -location [list [snap $x 0.054] $y] -orientation $west_orient
  set east_x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [$east getName] -location [list [snap $east_x 0.054] $y] -orientation $east_orient
}

# South row
# Banks 9 down to 0 run west to east. The spare width between the third and
# fourth pair is the gap for the south pins and the ring logic.
set south_gap [expr {$die_width - 5 * $pair_width - 3 * $pair_gap}]
if {$south_gap < 14.0} {
  error "south row leaves [format %.2f $south_gap] um for the pin gap, 14 um needed"
}
for {set pair 0} {$pair < 5} {incr pair} {
  set x [expr {$pair * ($pair_width + $pair_gap)}]
  if {$pair >= 3} {
    set x [expr {$x + $south_gap - $pair_gap}]
  }
  set west_bank [expr {9 - 2 * $pair}]
  place_pair [dict get $banks $west_bank] [dict get $banks [expr {$west_bank - 1}]] $x 0 south
}
set gap_start [expr {3 * $pair_width + 2 * $pair_gap}]
puts "South pin gap: x [format %.2f $gap_start] to [format %.2f [expr {$gap_start + $south_gap}]]"

# North row
# Banks 10 to 15 run west to east, so bank 10 sits above bank 9 across the
# row buffers. The pairs spread evenly over the upper leg.
set north_y [snap [expr {$die_height - $bank_height}] 0.27]
set north_gap [expr {($notch_x - 3 * $pair_width) / 2.0}]
if {$north_gap < 0} {
  error "north row does not fit under the notch"
}
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$pair * ($pair_width + $north_gap)}]
  set west_bank [expr {10 + 2 * $pair}]
  place_pair [dict get $banks $west_bank] [dict get $banks [expr {$west_bank + 1}]] $x $north_y north
}

# Row buffers
# Both sit on the west edge of the spine with their pins facing east, toward
# the aligner.
set row_master [[dict get $row_buffers 0] getMaster]
set row_height [expr {[$row_master getHeight] / double($dbu)}]
set spine_bottom $bank_height
set spine_gap [expr {($north_y - $spine_bottom - 2 * $row_height) / 3.0}]
for {set index 0} {$index < 2} {incr index} {
  set y [expr {$spine_bottom + $spine_gap + $index * ($row_height + $spine_gap)}]
  place_macro -macro_name [[dict get $row_buffers $index] getName] \
    -location [list 0 [snap $y 0.27]] -orientation MY
}

# Difference map
# It sits in the lower leg just east of the notch corner, with its pins
# facing west toward the motion logic.
set map_master [$difference_map getMaster]
set map_height [expr {[$map_master getHeight] / double($dbu)}]
set map_y [expr {$spine_bottom + ($::env(SCE_NOTCH_Y) - $spine_bottom - $map_height) / 2.0}]
place_macro -macro_name [$difference_map getName] \
  -location [list [snap [expr {$notch_x + 8.0}] 0.054] [snap $map_y 0.27]] -orientation R0

# Report placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-45s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
