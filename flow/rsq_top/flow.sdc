# Spine flow constraints

# Count the port budgets from the register that sign-off's slow-corner
# session takes, since the slow corner sets up these paths.
set ::rsq_reference_corner slow
source $::env(TOP_FUNC_SDC)

# Free the test controls in the flow, so that scan_en gets a buffer tree to
# every scan flop and clock gate, and the scan paths get hold repair.
# Sign-off's functional mode holds both by case analysis, and its shift mode
# times scan_en as a port at the shift clocks.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The enable settles long before a shift or capture edge, and the shift
# clock runs at 100 MHz, so the flow repairs only its hold and its slew.
# Timed at the core period, its tree to 4,800 scan flops set the flow's
# worst paths. Its setup is checked in sign-off's shift mode, with 4 ns of
# the 10 ns period outside.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 200 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_false_path -setup -from $test_controls

# Limit the fanout in the flow, so that the repair after placement gives the
# scan enable a buffer tree. Repair by slew and capacitance alone left 4
# buffers on its 4,800 pins.
set_max_fanout 24 [current_design]

# The partitions' early arcs read hold up to 9.6 ps kinder than flat timing
# on their head outputs, because a view takes the top's wire as a lumped
# load on the block's output driver (make view-accuracy on release 1.4's
# layout). Derate them early by 10% in the flow, 5% below the others, so
# that the top's hold repair covers that. Sign-off reads the views as they
# are, and flat timing checks the boundary.
set_timing_derate -early -cell_delay 0.90 [get_cells -filter "ref_name == rsq_link" *]
