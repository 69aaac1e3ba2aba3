source $::env(PLATFORM_DIR)/setRC.tcl

# the kit leaves M8 and M9 without resistance, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}
