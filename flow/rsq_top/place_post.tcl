# After global placement: the enable logic of the NoC output registers
# beside them (noc_cone.tcl), the scan chains, stitched by location, and the
# scan enable's buffer tree.
set rsq_place_post_dir [file dirname [file normalize [info script]]]
source $rsq_place_post_dir/noc_cone.tcl
source $rsq_place_post_dir/../common/scan_stitch.tcl
source $rsq_place_post_dir/scan_enable_tree.tcl
