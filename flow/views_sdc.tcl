# Constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PNR_FINAL)/sce.odb

# Read the mode without the port drivers
set mode $::env(SCE_VIEW_MODE)
set ::clock_tree_built 1
source $::env(PNR_VIEWS)/sce_views_$mode.sdc

# Write the constraints as read on the routed block
# The port budgets then name their reference register by its pin.
set view $::env(PNR_VIEWS)/$::env(SCE_VIEW_NAME)_$mode.sdc
write_sdc -no_timestamp $view
puts "Constraints of mode $mode at $::env(SCE_CORE_PERIOD) ps written to $view"
