# Core clock trunk, H-tree and row taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

# Place a clock buffer at x y (um) on the input net and return its output net.
proc rsq_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# find the partitions, their clock pins and their root clock gates
set partitions {}
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![regexp {^u_link([0-7])$} [$inst getName] -> index]} continue
  set pin [$inst findITerm core_clk]
  set gate_net [$pin getNet]
  set gate "NULL"
  foreach term [$gate_net getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_pre: [$inst getName]/core_clk is not driven by a clock gate"
  }
  set box [$pin getBBox]
  set row [expr {$index / 2 + 1}]
  dict set partitions $index [dict create inst $inst gate $gate row $row \
    pin_x [expr {[$box xCenter] / double($dbu)}] pin_y [expr {[$box yCenter] / double($dbu)}]]
  set inst_box [$inst getBBox]
  if {$index % 2 == 0} {
    set spine_left [expr {max($spine_left, [$inst_box xMax] / double($dbu))}]
  } else {
    set spine_right [expr {min($spine_right, [$inst_box xMin] / double($dbu))}]
  }
}
if {[dict size $partitions] != 8} {
  error "cts_pre: found [dict size $partitions] partitions, expected eight"
}
set spine_x [expr {($spine_left + $spine_right) / 2.0}]

# Put each row tap level with its partitions' clock pins, which both
# orientations place at the same height.
set tap_y {}
foreach row {1 2 3 4} {
  dict set tap_y $row [dict get $partitions [expr {2 * $row - 2}] pin_y]
}
set north_node [expr {([dict get $tap_y 1] + [dict get $tap_y 2]) / 2.0}]
set south_node [expr {([dict get $tap_y 3] + [dict get $tap_y 4]) / 2.0}]
set centre_y [expr {($north_node + $south_node) / 2.0}]
puts [format "cts_pre: spine centre x %.2f, H-tree centre y %.2f, row taps at %s" $spine_x $centre_y $tap_y]

# take every sink off the core clock port net
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set sinks {}
foreach term [$port_net getITerms] {
  lappend sinks $term
}
foreach term $sinks {
  $term disconnect
}

# build the trunk from the south edge up the spine to the centre
# Four equal segments keep each buffer's wire under 70 um.
set port_y [expr {[[$port getBBox] yCenter] / double($dbu)}]
set net $port_net
set segments 4
for {set step 1} {$step <= $segments} {incr step} {
  set y [expr {$port_y + ($centre_y - $port_y) * $step / $segments}]
  set net [rsq_clock_buffer clock_trunk_$step $trunk_master $spine_x $y $net]
}
set centre_net $net

# split the H-tree into two arms, then into the four row taps
# Every path from the centre passes an arm buffer, a node buffer and a tap
# buffer over the same wire length. The arm buffers stand 2 um west of the
# spine centre because the taps of rows 2 and 3 stand at the same heights.
set tap_net {}
foreach {arm node rows} [list north $north_node {1 2} south $south_node {3 4}] {
  set arm_y [expr {($centre_y + $node) / 2.0}]
  set arm_net [rsq_clock_buffer clock_arm_$arm $trunk_master [expr {$spine_x - 2.0}] $arm_y $centre_net]
  set node_net [rsq_clock_buffer clock_node_$arm $trunk_master $spine_x $node $arm_net]
  foreach row $rows {
    dict set tap_net $row [rsq_clock_buffer clock_tap_$row $trunk_master $spine_x [dict get $tap_y $row] $node_net]
  }
}

# sort the sinks by row
# A root clock gate belongs to its partition's row, every other sink to the
# row whose tap is nearest.
set root_gates {}
dict for {index partition} $partitions {
  dict set root_gates [[dict get $partition gate] getName] $index
}
set row_flops [dict create 1 {} 2 {} 3 {} 4 {}]
set row_gates [dict create 1 {} 2 {} 3 {} 4 {}]
foreach term $sinks {
  set inst [$term getInst]
  if {[dict exists $root_gates [$inst getName]]} continue
  set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  set row 1
  foreach candidate {2 3 4} {
    if {abs($y - [dict get $tap_y $candidate]) < abs($y - [dict get $tap_y $row])} {
      set row $candidate
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend row_gates $row $term
  } else {
    dict lappend row_flops $row $term
  }
}

# Feed each row's spine registers through a delay line from the row tap.
# The partitions' root gates hang on the tap itself, so each partition's
# clock pin sees the edge earlier than the spine's registers by about the
# partition's own insertion delay. The post-tree step trims each line and
# the point where each spine clock gate joins it.
set ::rsq_line_length 6
set gate_stage 2
set ::rsq_clock_lines {}
set tree_nets {}
foreach row {1 2 3 4} {
  set y [dict get $tap_y $row]
  set net [dict get $tap_net $row]
  set line [list [$net getName]]
  for {set stage 1} {$stage <= $::rsq_line_length} {incr stage} {
    set x [expr {$spine_x + 4.0 + 0.6 * $stage}]
    set net [rsq_clock_buffer clock_row${row}_delay_$stage $delay_master $x [expr {$y + 1.0}] $net]
    lappend line [$net getName]
  }
  dict set ::rsq_clock_lines $row $line
  foreach term [dict get $row_flops $row] {
    $term connect $net
  }
  lappend tree_nets [$net getName]
  set gate_net [$block findNet [lindex $line $gate_stage]]
  foreach term [dict get $row_gates $row] {
    $term connect $gate_net
    lappend tree_nets [[[[$term getInst] findITerm GCLK] getNet] getName]
  }
  puts [format "cts_pre: row %d tap at y %.2f: %d spine flops, %d spine clock gates, %d delay stages" \
    $row $y [llength [dict get $row_flops $row]] [llength [dict get $row_gates $row]] $::rsq_line_length]
}

# place each root clock gate beside its partition's clock pin on its row tap
dict for {index partition} $partitions {
  set gate [dict get $partition gate]
  set row [dict get $partition row]
  set x [dict get $partition pin_x]
  set x [expr {$index % 2 == 0 ? $x + 1.0 : $x - 2.0}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round([dict get $partition pin_y] * $dbu)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [dict get $tap_net $row]
}

# list the nets that get a tree: the row registers, every spine clock gate's
# output and the fabric clock
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set root_net [[$block findBTerm hclk] getNet]
  if {$clock_net eq $root_net} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree builder reads the net names as one string of database names.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -clk_nets [join $tree_nets " "]]
puts "cts_pre: tree nets: $tree_nets"
