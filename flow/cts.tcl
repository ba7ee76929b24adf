# Clock tree preparation

# Price clock wires on M5
# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19. The higher figure makes the builder buffer far
# more than the routed tree needs.
set_wire_rc -clock -layer M5

# Report the gated branches
set block [ord::get_db_block]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
puts "Clock tree: $gate_count clock gates before the tree"
