# Setup repair after placement

# Give each partition's root clock gate, the kit's clock gate that drives a
# block's input, the drive of a clock buffer. It
# drives the partition's clock pin alone, and ICGx1 took 145 ps and gave the
# pin a 190 ps slew (run T3), which delays the partition's own tree beyond the
# insertion that its views give. Swapped during the tree step, the resizer's
# parasitics went out of step (EST-0104).
set root_gates {}
foreach inst [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set gate [get_cells -of_objects $driver]
      if {[string match ICG* [get_property $gate ref_name]]} {
        lappend root_gates $gate
      }
    }
  }
}
if {[llength $root_gates] != 8} {
  error "place_repair: found [llength $root_gates] partition root clock gates, expected eight"
}
foreach gate $root_gates {
  replace_cell $gate ICGx4_ASAP7_75t_L
}

# Buffer long wires first. The scan outputs run the length of the spine
# from the last flop of each chain to the south edge, and the repair of
# slew and capacitance alone leaves them unbuffered. Each hop of the head
# AND-OR chain runs 143 um from one row of partitions to the next, and its
# AO221x2 drove that wire unbuffered: the routed wires of the worst hops
# carried 32 to 35 fF against the 23 to 25 fF estimated at global route,
# from their neighbours in the bus, and took 151 and 224 ps (run T6, setup
# -84.9 ps). Split at 80 um, each hop's delay depends less on the wire's
# neighbours.
estimate_parasitics -placement
repair_design -max_wire_length 80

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
