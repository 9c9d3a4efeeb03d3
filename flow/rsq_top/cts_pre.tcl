# Core clock trunk, partition H-tree and spine branches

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

# Return the box (um) around the instances of the given pins.
proc rsq_term_box {terms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach term $terms {
    set inst_box [[$term getInst] getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2.0 / $dbu}]
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return $box
}

# Split pins in two across the longer side of their box: at its middle while
# that side is longer than the given span, so that outlying registers get
# short leaf nets of their own, and at the median below it, so that dense
# groups split into equal counts.
proc rsq_split_halves {terms span} {
  lassign [rsq_term_box $terms] x0 y0 x1 y1
  set vertical [expr {($y1 - $y0) >= ($x1 - $x0)}]
  set axis [expr {$vertical ? "yMin" : "xMin"}]
  set keyed [lmap term $terms {list [[[$term getInst] getBBox] $axis] $term}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  if {max($x1 - $x0, $y1 - $y0) > $span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set middle [expr {($vertical ? ($y0 + $y1) : ($x0 + $x1)) / 2.0 * $dbu}]
    set half 0
    foreach pair [lsort -integer -index 0 $keyed] {
      if {[lindex $pair 0] < $middle} {
        incr half
      }
    }
  }
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Return the largest leaf that splitting the pins to the given depth leaves.
proc rsq_largest_leaf {terms depth span} {
  if {$depth == 0} {
    return [llength $terms]
  }
  set largest 0
  foreach part [rsq_split_halves $terms $span] {
    if {[llength $part]} {
      set largest [expr {max($largest, [rsq_largest_leaf $part [expr {$depth - 1}] $span])}]
    }
  }
  return $largest
}

# Build a clock tree by hand below the input net, a buffer at the centre of
# each group's box and two halves below it, down to the given depth, where a
# buffer drives the registers. Every register stands the same number of
# buffers below the input. Return the number of leaves.
proc rsq_split_tree {name master input terms depth span} {
  lassign [rsq_term_box $terms] x0 y0 x1 y1
  set net [rsq_clock_buffer $name $master [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $input]
  if {$depth == 0} {
    foreach term $terms {
      $term connect $net
    }
    return 1
  }
  set leaves 0
  set side 0
  foreach part [rsq_split_halves $terms $span] {
    if {[llength $part]} {
      incr leaves [rsq_split_tree ${name}_$side $master $net $part [expr {$depth - 1}] $span]
    }
    incr side
  }
  return $leaves
}

# Return the instance that drives a net, or NULL.
proc rsq_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

# find the partitions, their clock pins and the gates that drive them
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set partitions {}
set spine_left [[$block getDieArea] xMin]
set spine_right [[$block getDieArea] xMax]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # its clock pin is the input driven by a clock gate on the core clock
  set pin ""
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set driver [rsq_driver [$term getNet]]
    if {$driver eq "NULL" || ![string match ICG* [[$driver getMaster] getName]]} continue
    if {[[$driver findITerm CLK] getNet] eq $port_net} {
      set pin $term
      set gate $driver
    }
  }
  if {$pin eq ""} {
    error "cts_pre: no pin of block [$inst getName] is driven by a clock gate on core_clk"
  }
  set box [$pin getBBox]
  set inst_box [$inst getBBox]
  set west [expr {[$inst_box xMax] <= $die_centre}]
  dict set partitions [$inst getName] [dict create inst $inst gate $gate west $west \
    pin_x [expr {[$box xCenter] / double($dbu)}] pin_y [expr {[$box yCenter] / double($dbu)}]]
  if {$west} {
    set spine_left [expr {max($spine_left, [$inst_box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$inst_box xMin])}]
  }
}
if {[dict size $partitions] != 8} {
  error "cts_pre: found [dict size $partitions] partitions, expected eight"
}
set spine_x [expr {($spine_left + $spine_right) / 2.0 / $dbu}]

# Sort the partitions into rows by the height of their clock pins, which
# both orientations place at the same height, from north to south.
set pin_heights [lsort -real -decreasing -unique [lmap {name partition} $partitions {
  format %.3f [dict get $partition pin_y]
}]]
if {[llength $pin_heights] != 4} {
  error "cts_pre: partition clock pins stand at [llength $pin_heights] heights, expected four rows"
}
set tap_y {}
dict for {name partition} $partitions {
  set row [expr {[lsearch -exact $pin_heights [format %.3f [dict get $partition pin_y]]] + 1}]
  dict set partitions $name row $row
  dict set tap_y $row [dict get $partition pin_y]
}
set north_node [expr {([dict get $tap_y 1] + [dict get $tap_y 2]) / 2.0}]
set south_node [expr {([dict get $tap_y 3] + [dict get $tap_y 4]) / 2.0}]
set centre_y [expr {($north_node + $south_node) / 2.0}]
puts [format "cts_pre: spine centre x %.2f, H-tree centre y %.2f, row taps at %s" $spine_x $centre_y $tap_y]

# take every sink off the core clock port net
set sinks {}
foreach term [$port_net getITerms] {
  lappend sinks $term
}
foreach term $sinks {
  $term disconnect
}

# build the trunk from the south edge up the spine to the centre
# Four equal segments keep each buffer's wire under 75 um.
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

# hang each root clock gate beside its partition's clock pin on its row tap
set root_gates {}
dict for {name partition} $partitions {
  set gate [dict get $partition gate]
  dict set root_gates [$gate getName] $name
  set x [dict get $partition pin_x]
  set x [expr {[dict get $partition west] ? $x + 1.0 : $x - 2.0}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round([dict get $partition pin_y] * $dbu)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [dict get $tap_net [dict get $partition row]]
}

# sort the spine's sinks into branches by unit
# The merge's release loop and the output queue's port registers each stay
# on one branch. Every other core_clk register of the spine forms the third.
set ::rsq_branch_units {
  merge {u_merge/*}
  queue {u_noc_out/* g_spine_stage*}
}
set branch_sinks [dict create merge {} queue {} spine {}]
foreach term $sinks {
  set inst [$term getInst]
  if {[dict exists $root_gates [$inst getName]]} continue
  set branch spine
  dict for {candidate patterns} $::rsq_branch_units {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set branch $candidate
      }
    }
  }
  dict lappend branch_sinks $branch $term
}

# Feed each branch from the centre through a delay line of its own.
# The partitions' registers stand three H-tree stages, the root gate and the
# partition's own insertion delay below the centre, so each branch's line
# makes up that length less its built tree. The post-tree step trims each
# line, and the stage at which each of the branch's clock gates joins it.
# A line's stages stand together where its branch's registers are, so that
# moving a load along the line adds no wire. The queue's line is reached
# from the centre through trunk buffers up the spine.
set line_length 10
set gate_lead 4
set hand_built {merge spine}
set hand_leaf 12
set hand_span 25.0
set hand_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::rsq_clock_lines {}
set ::rsq_clock_taps {}
set tree_nets {}
foreach branch {merge queue spine} {
  set terms [dict get $branch_sinks $branch]
  if {![llength $terms]} {
    error "cts_pre: the $branch branch has no sinks"
  }
  set sum_y 0.0
  foreach term $terms {
    set sum_y [expr {$sum_y + [lindex [[$term getInst] getLocation] 1] / double($dbu)}]
  }
  set end_y [expr {$branch eq "queue" ? $sum_y / [llength $terms] : $centre_y}]
  set offset [dict get {merge 4.0 queue 6.0 spine 8.0} $branch]
  set net $centre_net
  set hops [expr {int(ceil(abs($end_y - $centre_y) / 75.0))}]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set y [expr {$centre_y + ($end_y - $centre_y) * $hop / $hops}]
    set net [rsq_clock_buffer clock_${branch}_feed_$hop $trunk_master [expr {$spine_x + $offset}] $y $net]
  }
  set line [list [$net getName]]
  for {set stage 1} {$stage <= $line_length} {incr stage} {
    set x [expr {$spine_x + $offset + 0.6 * ($stage % 4)}]
    set y [expr {$end_y + 1.0 + 0.27 * ($stage / 4)}]
    set net [rsq_clock_buffer clock_${branch}_delay_$stage $delay_master $x $y $net]
    lappend line [$net getName]
  }
  dict set ::rsq_clock_lines $branch $line

  # Hang the branch's registers and each of its clock gates on the line
  # through a tap buffer of their own. The post-tree step moves only the
  # taps' inputs along the line, which load it alike, so that one move does
  # not shift the groups below it.
  set gate_net [$block findNet [lindex $line [expr {$line_length - $gate_lead}]]]
  set tap_x [expr {$spine_x + $offset + 3.0}]
  set tap_y [expr {$end_y + 1.0}]
  set branch_net [rsq_clock_buffer clock_${branch}_tap $delay_master $tap_x $tap_y $net]
  dict set ::rsq_clock_taps clock_${branch}_tap [list branch $branch $branch]
  set flops {}
  set gates 0
  foreach term $terms {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set tap clock_${branch}_gate_tap_[incr gates]
      set tap_net [rsq_clock_buffer $tap $delay_master $tap_x [expr {$tap_y + 0.27 * $gates}] $gate_net]
      $term connect $tap_net
      dict set ::rsq_clock_taps $tap [list gate [$inst getName] $branch]
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    } else {
      lappend flops $term
    }
  }
  # The tree builder clusters the registers of a net under leaf buffers
  # only above 200 of them (its HTreeBuilder's floor in this OpenROAD). The
  # merge's branch has 168 in a column of 28 by 301 um, which it split into
  # regions of 7 by 75 um whose leaf nets gave 210.2 ps of clock pin slew at
  # TT against 60 (run R1), and the spine branch's 127 gave 91.1 ps (run T8).
  # Their trees are built here instead, halved down to leaves of at most
  # hand_leaf registers.
  if {[lsearch -exact $hand_built $branch] >= 0} {
    set depth 1
    while {[rsq_largest_leaf $flops $depth $hand_span] > $hand_leaf} {
      incr depth
    }
    set leaves [rsq_split_tree clock_${branch}_tree $hand_master $branch_net $flops $depth $hand_span]
    puts [format "cts_pre: %s branch: tree built here, %d levels below the tap, %d leaves" \
      $branch [expr {$depth + 1}] $leaves]
  } else {
    foreach term $flops {
      $term connect $branch_net
    }
    lappend tree_nets [$branch_net getName]
  }
  puts [format "cts_pre: %s branch: %d registers, %d clock gates, %d delay stages ending at y %.1f" \
    $branch [llength $flops] $gates $line_length $end_y]
}

# list the nets that get a tree: each branch's registers, every spine clock
# gate's output and the fabric clock with its gates
set hclk_net [[$block findBTerm hclk] getNet]
lappend tree_nets [$hclk_net getName]
foreach term [$hclk_net getITerms] {
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree builder reads the net names as one string of database names.
# On nets of over 200 registers it clusters them at most 10 to a leaf
# buffer, within 25 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 10 \
  -sink_clustering_max_diameter 25 -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -clk_nets [join $tree_nets " "]]
puts "cts_pre: tree nets: $tree_nets"
