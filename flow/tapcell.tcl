# Taps and macro keep-outs

# Cut back the rows under the notch
# The grid draws no rail on the die edge, so the row whose upper edge lies on
# the notch's lower edge ends at the notch corner. East of it, its cells
# would have no upper rail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round($::env(SCE_NOTCH_X) * $dbu)}]
set notch_y [expr {round($::env(SCE_NOTCH_Y) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_y || [$box xMax] <= $notch_x} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  puts "tapcell: row $name ends at the notch corner, [format %.3f [expr {double($notch_x) / $dbu}]] um"
}

# Drop row pieces narrower than the minimum width, because the tap placer
# leaves them without taps. That empties the pair channels and the gaps
# between macro backs.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(SCE_MIN_ROW_WIDTH)
