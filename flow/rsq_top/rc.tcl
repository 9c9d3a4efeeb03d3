# Wire parasitics

# platform layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the trunk and the row trees run, instead
# of the platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# Give M8 and M9 the resistance of the extraction rules. The platform leaves
# them at zero, which stops the drop analysis of the top's supply mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
