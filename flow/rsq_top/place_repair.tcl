# Setup repair after placement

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
