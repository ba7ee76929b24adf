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

# Buffer bare input ports
# Port buffering leaves an input that drives only the first stages of
# synchronizers in two domains (rst_ring_n) without a buffer, so one is put
# in here, next to the pin. Later repair would take a reset's buffer out
# again as idle, so those are kept from changes.
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [string match clk_* [$port getName]]} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$port getBBox]
  set location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                     [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
  set name [string map {[ _ ] {}} [$port getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ${name}_input -net_name ${name}_buffered -location $location
  puts "Clock tree: input buffer on [$port getName]"
}

# Keep the resets' input buffers
# Repair takes a reset port's buffer out again as idle, whether this hook
# or the port buffering put it in (rst_core_n in run 44), so every buffer
# on a reset port's net is kept from changes.
foreach port {rst_core_n rst_ring_n} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      puts "Clock tree: input buffer on $port kept"
    }
  }
}
detailed_placement
