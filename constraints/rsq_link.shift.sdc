# Link partition, scan shift mode

# Units are ps and fF, as in the standard-cell Liberty.

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Hold scan_en and test_mode high because this mode times the chain in shift,
# with every clock gate open and the reset controlled from the port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register file by 10% because its Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Every port gets 40% of the shift period on the top's side, so that the
# partition and the top each keep more than half of it.
#
#   ports                          dir  top   partition  uncertainty  delay
#   every input but core_clk       in   4000       5973           27   4000
#   every output                   out  4000       5973           27   4000
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chain and every other port
set data_inputs [get_ports {rst_n lnk_vld lnk_sof lnk_data[*] cfg_en cfg_pool[*] rel scan_in}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
