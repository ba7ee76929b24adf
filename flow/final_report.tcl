# Final report settings

# Give M8 and M9 resistance
# The platform leaves both at zero, which stops the grid analysis of the final
# report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Price the vias in the extraction
source [file join [file dirname [info script]] via_resistance.tcl]
