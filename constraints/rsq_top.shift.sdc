# Spine, scan shift mode

# Units are ps and fF, as in the standard-cell Liberty.

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock at the shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Hold test_mode high, which is static in test and keeps the resets under
# their ports' control. scan_en is timed as a port below, so its tree to
# every SE and TE pin is checked at the shift clocks.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Every data port gets 40% of the shift period outside, counted from the mean
# clock arrival of its own domain's registers. The partition's ports leave
# 5,000 ps outside in this mode, so the top keeps 980 ps between one of its
# ports and a partition pin, after 20 ps for the clock's arrival error.
#
#   ports                                      clock     dir   delay
#   lnk*_* noc_* scan_in[8:0] scan_out[8:0]    core_clk  both   4000
#   AHB-Lite, scan_in[9] scan_out[9]           hclk      both   4000
#   scan_en                                    both      in     4000
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# core ports and chains
set core_inputs [get_ports {lnk*_vld lnk*_sof lnk*_data[*] noc_rdy scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {lnk*_crd[*] noc_vld noc_data[*] noc_side[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric ports and chain
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[9]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[9]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan enable
# It reaches the scan flops and clock gates of both domains, so it gets the
# budget against each clock, and each SE or TE pin is checked against its own.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# clock crossings
# The configuration handshake, the counter snapshot and the core reset status
# cross between the two clocks, with synchronisers on the request, the
# acknowledge and the status and held data qualified by them, and no chain
# mixes the clocks. Bound every crossing to one shift period and remove the
# hold checks, because the tester's two clocks have no phase relation.
set crossing_bound 10000
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous resets
# With test_mode high the synchronisers pass each reset port straight to its
# domain, and the tester changes it only between shifts. Bound the port to one
# shift period and remove the hold check, which has no launching edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
