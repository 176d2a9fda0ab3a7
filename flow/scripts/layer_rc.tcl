# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um fits no layer the tree uses; M5
# has 19.
set_wire_rc -clock -layer M5

# Estimate a level's signal wires on its own layers
# At the tile every long net runs on M4 to M7, over the quarters and along
# the strip, while the platform's estimate fits a block routed low.
if {[info exists ::env(LBM_SIGNAL_RC_LAYERS)] && $::env(LBM_SIGNAL_RC_LAYERS) ne ""} {
  set_wire_rc -signal -layers $::env(LBM_SIGNAL_RC_LAYERS)
}

# Set M8 and M9 resistance
# The platform leaves them without one, which stops the flow's drop analysis
# once straps are there. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
