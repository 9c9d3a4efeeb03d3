# Link partition hand-off views

set corner $::env(LINK_VIEW_CORNER)
set root $::env(RSQ_ROOT)
set build $::env(LINK_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set output $build/abstract
file mkdir $output

# read one corner's libraries
set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  error "abstract: corner $corner is not one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# read the routed partition and its parasitics, after the ECO where one ran
set results $::env(LINK_VIEW_RESULTS)
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the functional constraints without the ports' driving cell, because
# write_timing_model would count its delay into every arc of the view.
set ::env(LINK_HANDOFF_VIEWS) 1
set ::clock_tree_built 1
source $root/constraints/rsq_link.func.sdc
set_clock_latency -source 0 [all_clocks]

# report the clock insertion at the flops and at the register files
# The late and early means carry the derates, as the top's arrivals do.
proc arrival_range {pins} {
  set low {}
  set high {}
  set sum_early 0.0
  set sum_late 0.0
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
    set sum_early [expr {$sum_early + $early}]
    set sum_late [expr {$sum_late + $late}]
  }
  set count [llength $pins]
  return [list $low [expr {($sum_early + $sum_late) / 2.0 / $count}] $high \
    [expr {$sum_late / $count}] [expr {$sum_early / $count}]]
}
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    lappend flops $pin
  }
}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  lappend macros [get_pins -of_objects $inst -filter "name == wclk || name == rclk"]
}
set macros [concat {*}$macros]
lassign [arrival_range $flops] low mean high late early
puts [format "clock insertion core_clk %s: %d flops, earliest %.1f ps, mean %.1f ps, latest %.1f ps, spread %.1f ps, late mean %.1f ps, early mean %.1f ps" \
  $corner [llength $flops] $low $mean $high [expr {$high - $low}] $late $early]
lassign [arrival_range $macros] low mean high late early
puts [format "clock insertion core_clk %s: %d register file clock pins, earliest %.1f ps, mean %.1f ps, latest %.1f ps, late mean %.1f ps, early mean %.1f ps" \
  $corner [llength $macros] $low $mean $high $late $early]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# write the late view of this corner, and the LEF once
write_timing_model -library_name rsq_link_$corner -cell_name rsq_link $output/rsq_link_${corner}_late.lib
puts "abstract: wrote $output/rsq_link_${corner}_late.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/rsq_link.lef
  puts "abstract: wrote $output/rsq_link.lef"
}

# measure the early arcs and derated checks that the late view leaves out
source $root/flow/common/view_margins.tcl
write_view_margins $root/constraints/rsq_link.func.sdc $output/rsq_link_${corner}_margins.tsv
