# LEF abstract in a test floorplan

set source $::env(SCE_CHECK_SOURCE)
set work $::env(SCE_CHECK_DIR)
set reference_path $work/lef_reference.txt

# Write the outline and pins of the routed block
if {$source eq "block"} {
  read_db $::env(SCE_CHECK_FINAL)/sce.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [open $reference_path w]
  puts $output "outline [concat {*}[[$block getDieAreaPolygon] getPoints]]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $output "pin [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $output
  puts "views_check_lef: [llength [$block getBTerms]] pins and the outline of the block in $reference_path"
  exit 0
}

set failed 0
proc report {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

# Read the reference
set outline {}
set pins {}
set pin_boxes {}
set file [open $reference_path]
foreach line [split [string trim [read $file]] \n] {
  if {[lindex $line 0] eq "outline"} {
    set outline [lrange $line 1 end]
  } else {
    lassign $line - name direction layer x0 y0 x1 y1
    dict set pins $name $direction
    dict lappend pin_boxes $name [list $layer $x0 $y0 $x1 $y1]
  }
}
close $file

# Split a rectilinear outline into rectangles, one column per x interval
proc columns {points} {
  set edges {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    if {[lindex $a 1] == [lindex $b 1]} {
      lappend edges [list {*}$a {*}$b]
    }
  }
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set boxes {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set middle [expr {($left + $right) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge ax ay bx by
      if {min($ax, $bx) < $middle && $middle < max($ax, $bx)} {
        lappend crossings $ay
      }
    }
    foreach {bottom top} [lsort -integer $crossings] {
      lappend boxes [list $left $bottom $right $top]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Pieces of a rectangle inside the outline's columns
proc clip {rect boxes} {
  lassign $rect x0 y0 x1 y1
  set pieces {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set cx0 [expr {max($x0, $bx0)}]
    set cy0 [expr {max($y0, $by0)}]
    set cx1 [expr {min($x1, $bx1)}]
    set cy1 [expr {min($y1, $by1)}]
    if {$cx0 < $cx1 && $cy0 < $cy1} {
      lappend pieces [list $cx0 $cy0 $cx1 $cy1]
    }
  }
  return $pieces
}

proc area {rect} {
  lassign $rect x0 y0 x1 y1
  expr {($x1 - $x0) * wide($y1 - $y0)}
}

# Area of the union of rectangles: in each band between y edges, the x
# intervals of the rectangles that span it, joined
proc union_area {rects} {
  set ys [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
  set total 0
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$y0 <= $low && $high <= $y1} {
        lappend spans [list $x0 $x1]
      }
    }
    set reach {}
    set length 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$reach eq "" || $x0 > $reach} {
        set length [expr {$length + $x1 - $x0}]
        set reach $x1
      } elseif {$x1 > $reach} {
        set length [expr {$length + $x1 - $reach}]
        set reach $x1
      }
    }
    set total [expr {$total + $length * wide($high - $low)}]
  }
  return $total
}

# Read the technology with its OVERLAP layer, and the abstract
read_lef $::env(SCE_CHECK_TECH_LEF)
read_lef -library $::env(SCE_CHECK_VIEWS)/sce.lef
set db [ord::get_db]
set master [$db findMaster sce]
report [expr {$master ne "NULL"}] "abstract has the macro sce"
if {$master eq "NULL"} {
  exit 1
}

# Place the block in a small top
set margin 20000
set chip [odb::dbChip_create $db]
set top [odb::dbBlock_create $chip sce_view_top]
set width [$master getWidth]
set height [$master getHeight]
$top setDieArea [odb::Rect [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] 0 0]
set instance [odb::dbInst_create $top $master u_sce]
$instance setLocation $margin $margin
$instance setOrient R0
$instance setPlacementStatus FIRM
puts "views_check_lef: u_sce placed at ([expr {$margin / 1000.0}], [expr {$margin / 1000.0}]) um in a top of [expr {($width + 2 * $margin) / 1000.0}] x [expr {($height + 2 * $margin) / 1000.0}] um"

# Outline
set points [lmap {x y} $outline {list $x $y}]
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set left [tcl::mathfunc::min {*}$xs]
set bottom [tcl::mathfunc::min {*}$ys]
set right [tcl::mathfunc::max {*}$xs]
set upper [tcl::mathfunc::max {*}$ys]
report [expr {$width == $right - $left && $height == $upper - $bottom}] \
  "size [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, block [expr {($right - $left) / 1000.0}] x [expr {($upper - $bottom) / 1000.0}] um"

set inside [columns $points]
set notch {}
set edges [lsort -integer -unique $xs]
foreach column_left [lrange $edges 0 end-1] column_right [lrange $edges 1 end] {
  set filled $bottom
  foreach part [lsort -integer -index 1 $inside] {
    lassign $part x0 y0 x1 y1
    if {$x0 != $column_left} {
      continue
    }
    if {$y0 > $filled} {
      lappend notch [list $column_left $filled $column_right $y0]
    }
    set filled $y1
  }
  if {$filled < $upper} {
    lappend notch [list $column_left $filled $column_right $upper]
  }
}
report [expr {[llength $notch] > 0}] "notch of the block: [join [lmap box $notch {lmap value $box {expr {$value / 1000.0}}}] {, }] um"

set overlap_area 0
set overlap_in_notch 0
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + ([$box xMax] - [$box xMin]) * wide([$box yMax] - [$box yMin])}]
    foreach box $notch {
      if {[overlaps $rect $box]} {
        incr overlap_in_notch
      }
    }
  } else {
    dict lappend obstructions $layer $rect
  }
}
set outline_area 0
foreach box $inside {
  lassign $box x0 y0 x1 y1
  set outline_area [expr {$outline_area + ($x1 - $x0) * wide($y1 - $y0)}]
}
report [expr {$overlap_area == $outline_area && $overlap_in_notch == 0}] \
  "OVERLAP covers the L: [format %.1f [expr {$overlap_area / 1e6}]] of [format %.1f [expr {$outline_area / 1e6}]] um2, $overlap_in_notch shapes in the notch"

# Notch open on M1 to M7
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set count 0
  set first ""
  foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    foreach box $notch {
      if {[overlaps $rect $box]} {
        incr count
        if {$first eq ""} {
          set first [lmap value $rect {expr {$value / 1000.0}}]
        }
      }
    }
  }
  report [expr {$count == 0}] "notch open on $layer: $count obstructions[expr {$count ? " (first at $first um)" : ""}]"
}

# Every shape inside the L
set outside {}
set shape_count 0
foreach box [$master getObstructions] {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr shape_count
  if {[tcl::mathop::+ 0 {*}[lmap piece [clip $rect $inside] {area $piece}]] != [area $rect]} {
    lappend outside "[[$box getTechLayer] getName] obstruction [lmap value $rect {expr {$value / 1000.0}}]"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr shape_count
      if {[tcl::mathop::+ 0 {*}[lmap piece [clip $rect $inside] {area $piece}]] != [area $rect]} {
        lappend outside "pin [$mterm getName] [[$box getTechLayer] getName] [lmap value $rect {expr {$value / 1000.0}}]"
      }
    }
  }
}
report [expr {[llength $outside] == 0}] \
  "shapes inside the L: [llength $outside] of $shape_count outside[expr {[llength $outside] ? " (first: [lindex $outside 0] um)" : ""}]"

# Clock pins
set clock_faults {}
foreach name {clk_core clk_ring} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend clock_faults "$name missing"
  } elseif {[$mterm getSigType] ne "CLOCK"} {
    lappend clock_faults "$name USE [$mterm getSigType]"
  }
}
report [expr {[llength $clock_faults] == 0}] \
  "clock pins USE CLOCK: [expr {[llength $clock_faults] ? [join $clock_faults {, }] : {clk_core, clk_ring}}]"

# Layers: the routing and cut layers M1 to M9 and V1 to V8, and the outline
# on OVERLAP in the obstructions. The abstract's text is read, so that a
# layer statement without shapes or on a layer missing from the technology
# counts too.
set file [open $::env(SCE_CHECK_VIEWS)/sce.lef]
set text [read $file]
close $file
set allowed {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set base {}
set in_obs 0
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {[lindex $words 0] eq "PIN"} {
    set in_obs 0
  } elseif {[lindex $words 0] eq "LAYER"} {
    set layer [string trimright [lindex $words 1] ";"]
    if {$layer ni $allowed && !($in_obs && $layer eq "OVERLAP")} {
      dict incr base $layer
    }
  }
}
report [expr {[dict size $base] == 0}] \
  "no base layers: [expr {[dict size $base] ? "[join [lmap {layer count} $base {expr {"$layer ($count statements)"}}] {, }]" : "only [join $allowed {, }] and the outline on OVERLAP"}]"

# M1 to M7 covered over the L, but for the gaps at the pins. The sum of the
# clipped areas bounds the union from above and settles most layers at once.
set least 0.95
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set pieces {}
  foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    lappend pieces {*}[clip $rect $inside]
  }
  set covered [tcl::mathop::+ 0 {*}[lmap piece $pieces {area $piece}]]
  set bound "at most "
  if {$covered >= $least * $outline_area} {
    set covered [union_area $pieces]
    set bound ""
  }
  report [expr {$covered >= $least * $outline_area}] \
    "$layer covered over the L: $bound[format %.3f [expr {100.0 * $covered / $outline_area}]]% in [llength $pieces] rectangles, at least [expr {100 * $least}]% asked"
}

# Pins on M1 to M7 clear of obstructions on their layer by its minimum spacing
set buried {}
set tech [$db getTech]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7} || ![dict exists $obstructions $layer]} {
        continue
      }
      set spacing [[$box getTechLayer] getSpacing]
      set reach [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      foreach rect [dict get $obstructions $layer] {
        if {[overlaps $reach $rect]} {
          lappend buried "[$mterm getName] on $layer"
          break
        }
      }
    }
  }
}
report [expr {[llength $buried] == 0}] \
  "signal pins clear of obstructions on their layer by its minimum spacing: [llength $buried] not[expr {[llength $buried] ? " ([lrange $buried 0 2])" : ""}]"

# Pins against the block, as placed in the top
# The abstract clips its pins to the L (the supply straps overhang the edge),
# so the block's shapes are clipped alike before they are compared.
set clipped 0
dict for {name boxes} $pin_boxes {
  set kept {}
  foreach box $boxes {
    set pieces [lmap piece [clip [lrange $box 1 4] $inside] {list [lindex $box 0] {*}$piece}]
    if {$pieces ne [list $box]} {
      incr clipped
    }
    lappend kept {*}$pieces
  }
  dict set pin_boxes $name $kept
}
puts "views_check_lef: $clipped pin shapes of the block clipped to the L for the comparison"
set seen {}
set pin_faults {}
set notch_pins {}
set layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set iterm [$instance findITerm $name]
  lappend seen $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend boxes [list $layer {*}$rect]
      dict set layers [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}] $layer 1
      if {$layer in {M1 M2 M3 M4 M5 M6 M7}} {
        foreach area $notch {
          lassign $area x0 y0 x1 y1
          if {[overlaps $rect [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]]]} {
            lappend notch_pins $name
          }
        }
      }
    }
  }
  set placed [$iterm getBBox]
  set frame [$instance getBBox]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {!$supply && [$placed xMin] > [$frame xMin] && [$placed xMax] < [$frame xMax] && [$placed yMin] > [$frame yMin] && [$placed yMax] < [$frame yMax]} {
    lappend pin_faults "$name does not reach the edge of u_sce"
  }
  if {![dict exists $pins $name]} {
    lappend pin_faults "$name not on the block"
    continue
  }
  if {[dict get $pins $name] ne [$mterm getIoType]} {
    lappend pin_faults "$name is [$mterm getIoType] in the LEF and [dict get $pins $name] on the block"
  }
  if {[lsort $boxes] ne [lsort [dict get $pin_boxes $name]]} {
    lappend pin_faults "$name shapes differ: LEF [lsort $boxes], block [lsort [dict get $pin_boxes $name]]"
  }
}
foreach name [dict keys $pins] {
  if {$name ni $seen} {
    lappend pin_faults "$name missing from the LEF"
  }
}
report [expr {[llength $pin_faults] == 0}] "pins: [llength $seen] in the LEF, [dict size $pins] on the block, [llength $pin_faults] differ[expr {[llength $pin_faults] ? " ([lindex $pin_faults 0])" : ""}]"
set signal_layers [lsort [dict keys [dict get $layers signal]]]
set supply_layers [expr {[dict exists $layers supply] ? [lsort [dict keys [dict get $layers supply]]] : {}}]
report [expr {[llength [lmap layer $signal_layers {expr {$layer in {M4 M5 M6 M7} ? [continue] : $layer}}]] == 0}] \
  "signal pin layers: $signal_layers"
puts "views_check_lef: supply pin layers: $supply_layers"
report [expr {[llength $notch_pins] == 0}] "no pin in or on the notch: [llength [lsort -unique $notch_pins]] found[expr {[llength $notch_pins] ? " ([lsort -unique $notch_pins])" : ""}]"

if {$failed} {
  puts "FAIL views_check_lef: $failed checks failed"
  exit 1
}
puts "PASS views_check_lef: the abstract agrees with the block"
