# Spine, functional mode

# Units are ps and fF, as in the standard-cell Liberty.

# core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Hold scan_en and test_mode low because this mode times the functional paths only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Every delay counts from the mean clock arrival at the spine's registers.
# The partition pins are timed through the partitions' views, so the top's
# share of a boundary path is what the view leaves of the period. Scan ports
# carry no functional data. The partition leaves 520 ps outside its scan_in
# and 600 ps outside its scan_out in this mode, and the top needs up to 400 ps
# and 480 ps of that for the route between the farthest row and the south
# edge, with 20 ps for the clock's arrival error at the partition, so the
# top's core scan ports keep 100 ps outside.
#
#   ports                                  clock     dir  delay
#   lnk*_vld lnk*_sof lnk*_data            core_clk  in     315
#   lnk*_crd                               core_clk  out    355
#   noc_rdy                                core_clk  in     445
#   noc_vld noc_data noc_side              core_clk  out    485
#   scan_in[8:0] scan_out[8:0]             core_clk  both   100
#   hsel haddr htrans hwrite hsize hwdata  hclk      in    1250
#   hready                                 hclk      in    1250
#   hrdata hreadyout hresp                 hclk      out   1250
#   scan_in[9] scan_out[9]                 hclk      both  1000
source /opt/signoff/sdc.tcl

# A session with one corner takes the register nearest the mean at that
# corner; one with several takes the register whose largest distance from
# the corners' means is least. The flow loads the slow and the fast corner
# together, so it timed noc_rdy against another register than sign-off's
# slow-corner session, 4.3 ps apart (run T8). A flow session names the
# corner whose pick it takes in ::rsq_reference_corner; sign-off names none.
proc rsq_outside {clock} {
  if {![info exists ::rsq_reference_corner]} {
    return [at_mean_arrival $clock]
  }
  set corner $::rsq_reference_corner
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  if {![dict exists $means $corner]} {
    error "rsq_outside: no corner $corner among [dict keys $means]"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "rsq_outside: $name reaches no register upright at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "rsq_outside: $name counts from $label at the $corner corner"
  return [list -clock $name -reference_pin $pin]
}
set core_outside [rsq_outside core_clk]
set fabric_outside [rsq_outside hclk]

# link interface
set link_inputs [get_ports {lnk*_vld lnk*_sof lnk*_data[*]}]
set_input_delay {*}$core_outside -max 315 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set credit_outputs [get_ports {lnk*_crd[*]}]
set_output_delay {*}$core_outside -max 355 $credit_outputs
set_output_delay {*}$core_outside -min 0 $credit_outputs

# NoC stream
set_input_delay {*}$core_outside -max 445 [get_ports noc_rdy]
set_input_delay {*}$core_outside -min 0 [get_ports noc_rdy]
set noc_outputs [get_ports {noc_vld noc_data[*] noc_side[*]}]
set_output_delay {*}$core_outside -max 485 $noc_outputs
set_output_delay {*}$core_outside -min 0 $noc_outputs

# core scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB-Lite interface
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# fabric scan chain
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[9]}]

# clock crossings
# The configuration handshake, the counter snapshot and the core reset status
# are the only paths between the two asynchronous clocks. The handshake's
# request and acknowledge and the reset status are caught by two-flop
# synchronisers. The held data (u_cfg_sync's xfer_* transfer register,
# u_ahb_regs's cnt_index* counter index and u_err_count's snapshot*) is not
# synchronised: it holds still while the synchronised request or acknowledge
# that qualifies it is in flight. Bound every crossing to one core_clk period,
# so that the held data settles before that request or acknowledge arrives.
# Their hold checks are removed because the clocks have no phase relation.
set crossing_bound 889
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# asynchronous resets
# Each reset asserts asynchronously at its synchroniser and is released by
# it, so the port has no clock. Bound the port to one period of its own clock
# so that both synchroniser stages see the release in the same cycle, and
# remove the hold check, which has no launching edge.
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
