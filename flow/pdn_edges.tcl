# Supply pins and strap ends at the die edge

# The grid builder makes a supply pin of every grid shape that reaches the
# die edge, on any layer and whatever layers the core grid names for its
# pins: the M1 and M2 rails at the row ends, the core's M8 straps and the
# memory grids' M6 straps beside the memories that stand flush with the
# edge. The parent connects on M9 alone (specification, section Power), so
# the other pins are taken off. A strap end left on the edge without a pin
# counted as a shape past the die edge in detailed routing (run 16), so the
# M6 and M8 straps, which end on the west and east edges, are cut back from
# the edge. The rails keep their length: the via arrays that join M1 to M2
# run along the whole rail, and each rail's cells reach the row ends. The
# M5 and M7 straps make no pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut_back [expr {round(0.1 * $dbu)}]

# Edges of the L outline, each as {x1 y1 x2 y2}
set points [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set corners {}
foreach {x y} $points {
  lappend corners [list $x $y]
}
set edges {}
for {set index 0} {$index < [llength $corners]} {incr index} {
  lassign [lindex $corners $index] x1 y1
  lassign [lindex $corners [expr {($index + 1) % [llength $corners]}]] x2 y2
  lappend edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# The part of a box that lies within the cut-back of an edge, or {}
proc edge_part {box_coords edge cut_back} {
  lassign $box_coords x1 y1 x2 y2
  lassign $edge ex1 ey1 ex2 ey2
  if {$ex1 == $ex2} {
    if {$y2 <= $ey1 || $y1 >= $ey2 || $x2 <= $ex1 - $cut_back || $x1 >= $ex1 + $cut_back} { return {} }
    return [list [expr {max($x1, $ex1 - $cut_back)}] $y1 [expr {min($x2, $ex1 + $cut_back)}] $y2]
  }
  if {$x2 <= $ex1 || $x1 >= $ex2 || $y2 <= $ey1 - $cut_back || $y1 >= $ey1 + $cut_back} { return {} }
  return [list $x1 [expr {max($y1, $ey1 - $cut_back)}] $x2 [expr {min($y2, $ey1 + $cut_back)}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set trimmed 0
set ::sce_vias_cut [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set cut_parts {}
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {M6 M8}} continue
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set new $coords
      foreach edge $edges {
        set part [edge_part $new $edge $cut_back]
        if {$part eq {}} continue
        lappend cut_parts [list [$layer getName] $part]
        lassign $new x1 y1 x2 y2
        lassign $edge ex1 ey1 ex2 ey2
        if {$ex1 == $ex2} {
          if {abs($x1 - $ex1) <= $cut_back} { set x1 [expr {$ex1 + $cut_back}] } else { set x2 [expr {$ex1 - $cut_back}] }
        } else {
          if {abs($y1 - $ey1) <= $cut_back} { set y1 [expr {$ey1 + $cut_back}] } else { set y2 [expr {$ey1 - $cut_back}] }
        }
        set new [list $x1 $y1 $x2 $y2]
      }
      if {$new eq $coords} continue
      lassign $new x1 y1 x2 y2
      set shape [$box getWireShapeType]
      set direction [$box getDirection]
      odb::dbSBox_destroy $box
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape $direction
      }
      incr trimmed
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach cut $cut_parts {
        if {[lindex $cut 0] in $via_layers && [overlaps $coords [lindex $cut 1]]} {
          dict incr ::sce_vias_cut [join $via_layers -]
        }
      }
    }
  }
}

# Keep supply pins on M9 alone
# A supply pin holds shapes on several layers, so each is made again from
# its M9 shapes.
set removed 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {![llength $kept]} {
    error "no M9 supply pin for $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
# A via under a cut-off strap end would be left without its metal
if {[dict size $::sce_vias_cut]} {
  error "vias under the cut-off strap ends: $::sce_vias_cut"
}
puts "Supply edges: $trimmed straps cut back [expr {$cut_back / double($dbu)}] um from the die edge, $removed pin shapes off M9 removed"
