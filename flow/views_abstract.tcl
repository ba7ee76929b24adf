# Abstract, netlist and parasitics

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNR_FINAL)/sce.odb

# Write the abstract
write_abstract_lef $::env(PNR_VIEWS)/sce.lef

# Write the netlist without physical cells
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(PNR_VIEWS)/sce.v

# Extract and write parasitics
source [file join [file dirname [info script]] via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PNR_VIEWS)/sce.spef
puts "Views written to $::env(PNR_VIEWS)"
