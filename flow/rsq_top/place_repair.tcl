# Setup repair after placement

# Repair setup only, because clocks are still ideal here and hold is
# repaired once the tree is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max
report_tns
