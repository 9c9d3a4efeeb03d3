# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set pin_depth 0.5

# find the spine between the partition columns
set spine_left $die_right
set spine_right $die_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsq_link"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_left [expr {min($spine_left, [ord::dbu_to_microns [$box xMax]])}]
  } else {
    set spine_right [expr {max($spine_right, [ord::dbu_to_microns [$box xMin]])}]
  }
}
set spine_centre [expr {($spine_left + $spine_right) / 2.0}]
puts [format "spine from %.3f to %.3f um" $spine_left $spine_right]

# Place a row of pins on one layer along the north or south edge, centred on x.
proc place_edge_row {ports layer edge_y centre pitch width depth} {
  set x [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $edge_y] \
      -pin_size [list $width $depth] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Expand bus names to bit names, LSB first.
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# place link and credit ports beside their partition's pins
# Each lnkN_ port stands at the die edge level with the pin of u_linkN that it
# joins, on the same layer, so the net crosses only the outer channel.
set link_ports 0
foreach inst [$block getInsts] {
  if {![regexp {^u_link([0-7])$} [$inst getName] -> index]} {
    continue
  }
  set west [expr {$index % 2 == 0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match lnk_* $pin]} {
      continue
    }
    set port "lnk${index}_[string range $pin 4 end]"
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
    set x [expr {$west ? $die_left : $die_right}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    incr link_ports
  }
}
puts "placed $link_ports link and credit ports"

# place the NoC stream at the north end of the spine
# Bits alternate between M5 and M7, so neighbours in the bus stay close and
# each layer keeps spare tracks between its pins.
set noc_ports [concat noc_vld noc_rdy [bits noc_side 32] [bits noc_data 512]]
set m5_ports {}
set m7_ports {}
foreach port $noc_ports {
  if {[llength $m5_ports] == [llength $m7_ports]} {
    lappend m5_ports $port
  } else {
    lappend m7_ports $port
  }
}
place_edge_row $m5_ports M5 $die_top $spine_centre 0.144 0.024 $pin_depth
place_edge_row $m7_ports M7 $die_top $spine_centre 0.128 0.032 $pin_depth
puts "placed [llength $noc_ports] NoC ports on the north edge"

# place clocks, resets, AHB-Lite, test and scan at the south end of the spine
# core_clk enters at the centre of the spine. The fabric domain sits to its
# west and the core controls and chains to its east.
set fabric_ports [concat hsel [bits haddr 12] [bits htrans 2] hwrite [bits hsize 3] \
  [bits hwdata 32] hready [bits hrdata 32] hreadyout hresp hclk hresetn \
  {scan_in[9]} {scan_out[9]}]
set core_ports [concat core_rst_n scan_en test_mode [bits scan_in 9] [bits scan_out 9]]
set south_pitch 0.288
place_pin -pin_name core_clk -layer M5 -location [list $spine_centre $die_bottom] \
  -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
place_edge_row [lreverse $fabric_ports] M5 $die_bottom \
  [expr {$spine_centre - ([llength $fabric_ports] + 1) * $south_pitch / 2.0}] $south_pitch 0.024 $pin_depth
place_edge_row $core_ports M5 $die_bottom \
  [expr {$spine_centre + ([llength $core_ports] + 1) * $south_pitch / 2.0}] $south_pitch 0.024 $pin_depth
puts "placed [expr {[llength $fabric_ports] + [llength $core_ports] + 1}] ports on the south edge"

# check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: [lrange $unplaced 0 20]"
}
