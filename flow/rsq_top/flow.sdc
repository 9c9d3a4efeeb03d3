# Spine flow constraints

# Count the port budgets from the register that sign-off's slow-corner
# session takes, since the slow corner sets up these paths.
set ::rsq_reference_corner slow
source $::env(TOP_FUNC_SDC)

# Free the test controls in the flow, so that scan_en gets a buffer tree to
# every scan flop and clock gate, and the scan paths get hold repair. Both
# sign-off modes hold them constant by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The enable settles long before a shift or capture edge, and the shift
# clock runs at 100 MHz, so the flow repairs only its hold and its slew.
# Timed at the core period, its tree to 4,800 scan flops set the flow's
# worst paths.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 200 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_false_path -setup -from $test_controls

# Limit the fanout in the flow, so that the repair after placement gives the
# scan enable a buffer tree. Repair by slew and capacitance alone left 4
# buffers on its 4,800 pins.
set_max_fanout 24 [current_design]

# The partition's timing views carry one clock-to-output arc for each output,
# the slowest path's, without derates, since write_timing_model writes no
# separate early arc. At the fast corner head_data[543]'s arc is 225.2 ps,
# where the partition's own early path, derated, reaches the pin at 201.8 ps
# (release run R2's partition). The top's hold repair read +5.0 ps on the
# head outputs into the spine stage through the views, and flat timing
# -13.1 ps at FF (R2). With this early derate on the partitions' arcs the
# flow sees that arc at 191.4 ps, 5% below the derated early path, so that
# hold repair at the top covers the gap. Sign-off reads the views as they are.
set_timing_derate -early -cell_delay 0.85 [get_cells {u_link0 u_link1 u_link2 u_link3 u_link4 u_link5 u_link6 u_link7}]
