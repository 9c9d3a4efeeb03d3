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
# Hold test_mode high, which is static in test and keeps the reset under the
# port's control. scan_en is timed as a port below, so its tree to every SE
# and TE pin is checked at the shift clock.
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
# The top's ports keep 4,000 ps of the shift period outside. Every port of
# the partition gets 5,000 ps, which leaves the top 980 ps between its port
# and the partition pin (all 4,980 ps for a spine register), 20 ps for the
# clock's arrival error at the partition pin, and 4,973 ps to the partition.
# The minimum delays follow the functional mode.
#
#   ports                                  dir  outside   top  partition  max    min
#   lnk_vld lnk_sof lnk_data scan_in       in      4000   980       4973  5000   -20
#   scan_en                                in      4000   980       4973  5000   -20
#   lnk_crd scan_out                       out     4000   980       4973  5000   -20
#   rst_n                                  in         -  4980       4973  5000    80
#   cfg_en cfg_pool rel                    in         -  4980       4973  5000     0
#   head_* evt_*                           out        -  4980       4973  5000     0
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# link interface, scan chain and scan enable
set port_inputs [get_ports {lnk_vld lnk_sof lnk_data[*] scan_in scan_en}]
set_input_delay {*}$outside -max 5000 $port_inputs
set_input_delay {*}$outside -min -20 $port_inputs
set port_outputs [get_ports {lnk_crd[*] scan_out}]
set_output_delay {*}$outside -max 5000 $port_outputs
set_output_delay {*}$outside -min -20 $port_outputs

# spine interface
set spine_inputs [get_ports {cfg_en cfg_pool[*] rel}]
set_input_delay {*}$outside -max 5000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 80 [get_ports rst_n]
set spine_outputs [get_ports {head_vld[*] head_seq[*] head_bad[*] head_held head_data[*] head_stat[*] evt_*}]
set_output_delay {*}$outside -max 5000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
