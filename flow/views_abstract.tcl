# Abstract, netlist, parasitics and constraints

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNR_FINAL)/sce.odb
set ::clock_tree_built 1
source $::env(PNR_VIEWS)/sce_views.sdc

# Write the abstract
write_abstract_lef $::env(PNR_VIEWS)/sce.lef

# Write the netlist without physical cells
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(PNR_VIEWS)/sce.v

# Extract and write parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PNR_VIEWS)/sce.spef

# Write the constraints as read on the routed block
write_sdc -no_timestamp $::env(PNR_VIEWS)/sce.sdc
puts "Views written to $::env(PNR_VIEWS)"
