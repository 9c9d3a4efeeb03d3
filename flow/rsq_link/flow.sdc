# Link partition flow constraints

source $::env(RSQ_ROOT)/constraints/rsq_link.func.sdc

# Free the test controls in the flow, so that scan_en gets a buffer tree to
# every scan flop and clock gate, and the scan inputs get hold repair.
# Sign-off's functional mode holds both by case analysis, and its shift mode
# times scan_en as a port at the shift clock.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The enable settles long before a shift or capture edge, so its buffer tree
# to 3,650 scan flops gets most of the period. Its far end is a top port, so
# it takes the same minimum delay as the link ports.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 220 $test_controls
set_input_delay {*}$outside -min -20 $test_controls
