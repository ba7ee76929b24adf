# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build core grid
# The M5 offset puts a strap pair within 5 um of the row ends west of the
# difference map and at the east die edge, where rails are fed from one side
# only. Most of the drop lies in the rails between M5 straps, so M5 runs at
# two thirds of the upper straps' pitch: in the grid analysis of the placed
# block a 7.2 um pitch cut the worst drop to 66% of the 10.8 um pitch's, and
# 5.4 um to 47%, but left 21 shorts next to bank 3 in detailed routing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 5.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Join layers
# Cut pitches on V6 and V8 keep pdngen's via arrays apart by the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build memory grid
# Each memory gets M5 to M7 straps of its own, which replace the core's over
# it and join its M4 supply rails to the core's M8. The halo is 1 um at the
# top and bottom edges, which carry no pins, so that the core's M5 straps
# still reach the rails of the rows next to those edges.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
