# Spine hand-off views

set corner $::env(TOP_VIEW_CORNER)
set root $::env(RSQ_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(TOP_VIEW_OUTPUT)
file mkdir $output

# read one corner's libraries and the partition's view of it
set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  error "views: corner $corner is not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(TOP_VIEW_LINK)/rsq_link_$corner.lib

# read the routed top and the flow's extraction
set results $::env(TOP_VIEW_RESULTS)
read_db $results/6_final.odb
read_spef $results/6_final.spef

# read the functional constraints without the ports' driving cell
# write_timing_model would count the clock ports' driver into every arc of
# the view, and the top's SDC sets it for every input.
set sdc [open $root/constraints/rsq_top.func.sdc]
set kept {}
foreach line [split [read $sdc] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    lappend kept $line
  }
}
close $sdc
set ::clock_tree_built 1
eval [join $kept \n]
set_clock_latency -source 0 [all_clocks]

# report the insertion at the top's own registers
foreach clock {core_clk hclk} {
  puts [format "clock insertion %s %s: mean %.1f ps at the top's registers" \
    $clock $corner [mean_clock_arrival $clock]]
}
report_worst_slack -max
report_worst_slack -min

# write the late view of this corner, and the LEF once
write_timing_model -library_name rsq_top_$corner -cell_name rsq_top $output/rsq_top_${corner}_late.lib
puts "views: wrote $output/rsq_top_${corner}_late.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/rsq_top.lef
  puts "views: wrote $output/rsq_top.lef"
}

# measure the early arcs and derated checks that the late view leaves out
source $root/flow/common/view_margins.tcl
write_view_margins $root/constraints/rsq_top.func.sdc $output/rsq_top_${corner}_margins.tsv
