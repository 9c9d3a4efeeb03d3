# Link partition, functional mode

# Units are ps and fF, as in the standard-cell Liberty.

# core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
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

# Derate the register file by 10% because its Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drive and load
# The hand-off timing views are written with LINK_HANDOFF_VIEWS set and no
# driving cell, because write_timing_model would count the driver's delay
# into every arc of the view.
if {![info exists ::env(LINK_HANDOFF_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# port budgets
# Every port is registered on both sides. A path across the boundary gets the
# period less the setup uncertainty (862 ps), less 20 ps for the error of the
# clock's arrival at the partition's clock pin, split between the partition
# and the top. The delays below are the top's share and the 20 ps (with the
# link layer's share for lnk_*).
#
#   ports                          dir  outside  top  partition  reserve  max   min
#   lnk_vld lnk_sof lnk_data       in       315   45        482       20  380   -20
#   lnk_crd                        out      355   45        442       20  420   -20
#   rst_n                          in         -  640        202       20  660    80
#   cfg_en cfg_pool rel            in         -  642        200       20  662     0
#   head_vld head_seq head_bad     out        -  692        150       20  712     0
#   head_held                      out        -  692        150       20  712     0
#   head_data head_stat            out        -  642        200       20  662     0
#   evt_*                          out        -  642        200       20  662     0
#   scan_in                        in       100  400        342       20  520   -20
#   scan_out                       out      100  480        262       20  600   -20
#
# A port whose far end is a top port gets a minimum delay of -20 ps, because
# the top port's own minimum counts from the top's mean arrival, which may
# lie 20 ps from the partition's, so the partition holds these paths itself.
# A port whose far end is a spine register keeps 0, and the top holds its
# side of that path at the partition pin through the partition's views.
# rst_n comes from one spine register that fans out to all eight partitions
# across the die, and the partition registers it at once beside its pin, so
# the top takes most of the period, and its route is long enough to promise
# 80 ps: the partition then puts no delay cells on it. In run T9 the reset
# reached the nearest partition 85 ps after its mean arrival at FF, and two
# delay cells behind the pin (61 ps at FF, 219 ps at SS) cost flat setup
# 22 ps at SS.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# link interface
set link_inputs [get_ports {lnk_vld lnk_sof lnk_data[*]}]
set_input_delay {*}$outside -max 380 $link_inputs
set_input_delay {*}$outside -min -20 $link_inputs
set_output_delay {*}$outside -max 420 [get_ports {lnk_crd[*]}]
set_output_delay {*}$outside -min -20 [get_ports {lnk_crd[*]}]

# reset
set_input_delay {*}$outside -max 660 [get_ports rst_n]
set_input_delay {*}$outside -min 80 [get_ports rst_n]

# configuration and release strobe
set spine_inputs [get_ports {cfg_en cfg_pool[*] rel}]
set_input_delay {*}$outside -max 662 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# head window
set window [get_ports {head_vld[*] head_seq[*] head_bad[*] head_held}]
set_output_delay {*}$outside -max 712 $window
set_output_delay {*}$outside -min 0 $window

# released head and events
set head [get_ports {head_data[*] head_stat[*] evt_*}]
set_output_delay {*}$outside -max 662 $head
set_output_delay {*}$outside -min 0 $head

# scan chain
# scan_in carries no data while scan_en is 0, so its functional budget is
# set by the top's route from its scan ports, and the partition keeps room
# for the delay cells that hold needs in shift.
set_input_delay {*}$outside -max 520 [get_ports scan_in]
set_input_delay {*}$outside -min -20 [get_ports scan_in]
set_output_delay {*}$outside -max 600 [get_ports scan_out]
set_output_delay {*}$outside -min -20 [get_ports scan_out]
