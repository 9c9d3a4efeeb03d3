# After global placement: the enable logic of the NoC output registers
# beside them (noc_cone.tcl), then the scan chains, stitched by location.
set rsq_place_post_dir [file dirname [file normalize [info script]]]
source $rsq_place_post_dir/noc_cone.tcl
source $rsq_place_post_dir/../common/scan_stitch.tcl
