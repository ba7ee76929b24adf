# Placed layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(PNR_WORK)/placed.def

# Drop the grid in this session to show cells, macros and pins
# The display controls have no effect without a window, and the dense rails
# hide every cell.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -resolution 0.1 $::env(PNR_WORK)/placed.png
