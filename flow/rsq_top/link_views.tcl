# Partition views at one corner

set corner $::env(LINK_CORNER)
set views $::env(LINK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]

# read the partition's database
read_db $::env(LINK_ODB)

# read one corner's Liberty
# Each openroad run holds one corner, because with several loaded every view gets the
# slow corner's clock-to-output.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# read the partition's constraints without its port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set sdc [open $root/constraints/rsq_link.func.sdc]
set text [read $sdc]
close $sdc
set kept {}
foreach line [split $text \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    lappend kept $line
  }
}
eval [join $kept \n]

# estimate wires as the partition's flow does
set ::env(PLATFORM_DIR) $platform
source $root/flow/rsq_link/rc.tcl
estimate_parasitics -placement

# write the timing model and, once, the outline
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rsq_link_$corner $views/rsq_link_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rsq_link.lef
}
puts "wrote rsq_link views at the $corner corner"
