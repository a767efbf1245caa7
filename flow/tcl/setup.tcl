source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# clock nets run on M5 and above, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
