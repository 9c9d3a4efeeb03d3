# Wire parasitics

# platform layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
