# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(SCE_IMAGE_DEF)

# Drop the supply wires in this session
# Without a window the display controls have no effect, and the rails and
# the M8 and M9 straps would hide the cells and the signal routing.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution $::env(SCE_IMAGE_RESOLUTION) $::env(SCE_IMAGE_PNG)
