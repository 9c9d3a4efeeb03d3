# Setup repair after placement

# Give each partition's root clock gate the drive of a clock buffer. It
# drives the partition's clock pin alone, and ICGx1 took 145 ps and gave the
# pin a 190 ps slew (run T3), which delays the partition's own tree beyond the
# insertion that its views give. Swapped during the tree step, the resizer's
# parasitics went out of step (EST-0104).
set root_gates 0
foreach inst [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *] {
  if {[string match g_link_clock* [get_full_name $inst]]} {
    replace_cell $inst ICGx4_ASAP7_75t_L
    incr root_gates
  }
}
if {$root_gates != 8} {
  error "place_repair: found $root_gates partition root clock gates, expected eight"
}

# Keep repair off the link nets, which join a die-edge port to its
# partition's pin across the 2.16 um outer channel. Hold repair after the
# tree put delay cells on them in the spine, so each such net crossed its
# partition where only vertical M7 is free (90,007 overflows, run T5).
set link_nets [get_nets {lnk*_vld lnk*_sof lnk*_data[*] lnk*_crd[*]}]
set_dont_touch $link_nets
puts "place_repair: [llength $link_nets] link nets kept from repair"

# Buffer long wires first. The scan outputs run the length of the spine
# from the last flop of each chain to the south edge, and the repair of
# slew and capacitance alone leaves them unbuffered.
estimate_parasitics -placement
repair_design -max_wire_length 180

# Repair setup only, because clocks are still ideal here and hold is
# repaired once the tree is built. With ideal clocks the partitions'
# registers see the same edge as the spine's, as the clock plan places them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
