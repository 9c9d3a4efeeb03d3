# Buffer trees split by location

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

# Return a pin's shape on a hardened block, else its instance's box.
proc rsq_term_shape {term} {
  if {[[[$term getInst] getMaster] isBlock]} {
    return [$term getBBox]
  }
  return [[$term getInst] getBBox]
}

# Return the box (um) around the given pins.
proc rsq_term_box {terms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach term $terms {
    set inst_box [rsq_term_shape $term]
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
  set keyed [lmap term $terms {list [[rsq_term_shape $term] $axis] $term}]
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
