# Taps and macro keep-outs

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
