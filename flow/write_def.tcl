# Placed DEF for the picture and the floorplan check

read_db $::env(PNR_WORK)/results/asap7/sce/base/3_place.odb
write_def $::env(PNR_WORK)/placed.def
