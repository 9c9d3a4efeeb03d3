# Core clock trunk, partition H-tree and spine branches

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

source [file join [file dirname [file normalize [info script]]] .. common split_tree.tcl]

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

# give the fabric clock's outlying registers a leaf of their own
# The tree builder hung the two flops of u_fabric_reset_sync, which stand
# beside hresetn's pin at the die's bottom edge, 130 um from the other fabric
# registers, on a leaf net whose driver stood 87 um above them: 60.3 ps of
# clock pin slew at TT in run R4, mended by a buffer after routing until
# release 1.4. A register this far from the median of its domain now gets a
# buffer beside it before the tree is built.
set hclk_net [[$block findBTerm hclk] getNet]
set fabric_registers {}
foreach term [$hclk_net getITerms] {
  if {[$term isInputSignal] && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
    lappend fabric_registers $term
  }
}
set fabric_outlier_um 40.0
proc rsq_term_centre {term} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centres [lmap term $fabric_registers {rsq_term_centre $term}]
set xs [lsort -real [lmap centre $centres {lindex $centre 0}]]
set ys [lsort -real [lmap centre $centres {lindex $centre 1}]]
set median_x [lindex $xs [expr {[llength $xs] / 2}]]
set median_y [lindex $ys [expr {[llength $ys] / 2}]]
set outliers {}
foreach term $fabric_registers centre $centres {
  lassign $centre x y
  if {abs($x - $median_x) + abs($y - $median_y) > $fabric_outlier_um} {
    lappend outliers $term
  }
}
set leaf 0
while {[llength $outliers]} {
  lassign [rsq_term_centre [lindex $outliers 0]] x0 y0
  set group {}
  set rest {}
  foreach term $outliers {
    lassign [rsq_term_centre $term] x y
    if {abs($x - $x0) + abs($y - $y0) <= $hand_span} {
      lappend group $term
    } else {
      lappend rest $term
    }
  }
  lassign [rsq_term_box $group] x0 y0 x1 y1
  set leaf_net [rsq_clock_buffer clock_fabric_leaf_$leaf $hand_master \
    [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $hclk_net]
  foreach term $group {
    $term connect $leaf_net
  }
  puts [format "cts_pre: fabric clock leaf %d for %d registers at %.1f %.1f, %.1f um from the median" \
    $leaf [llength $group] $x0 $y0 [expr {abs($x0 - $median_x) + abs($y0 - $median_y)}]]
  incr leaf
  set outliers $rest
}

# list the nets that get a tree: each branch's registers, every spine clock
# gate's output and the fabric clock with its gates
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
