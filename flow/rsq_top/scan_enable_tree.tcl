# Scan enable buffer tree

# The resizer met the fanout limit on scan_en with a chain: in release 1.4
# the enable passed some 70 BUFx2 on its way to the far scan flops, 6.8 ns
# at SS, which the shift mode times against a 6 ns window. Build a tree by
# location instead, split down to leaves of at most 24 loads.
source [file join [file dirname [file normalize [info script]]] .. common split_tree.tcl]
set block [ord::get_db_block]
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_leaf 24
set enable_span 25.0

# find the enable's loads behind the buffers that placement left
# Timing-driven placement keeps the resizer's buffers, so the chain already
# stands here. Its buffers go, and the port buffer stays.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan enable tree: scan_en does not drive one port buffer"
}
set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set loads {}
set chain {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads $term
    }
  }
}
foreach term $loads {
  $term disconnect
}
foreach inst $chain {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
if {[llength $loads] < $enable_leaf} {
  error "scan enable tree: only [llength $loads] loads behind scan_en"
}
puts "scan enable tree: removed [llength $chain] buffers of the placement's chain"

# split them by location and hang the tree below the enable's net
# Unlike a clock tree, the enable needs no equal depth: a group stops at a
# leaf once it holds few enough loads in a small enough box, and each buffer
# above drives up to four children.
proc rsq_enable_tree {name master input terms leaf span} {
  lassign [rsq_term_box $terms] x0 y0 x1 y1
  set net [rsq_clock_buffer $name $master [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $input]
  $net setSigType SIGNAL
  if {[llength $terms] <= $leaf && max($x1 - $x0, $y1 - $y0) <= 2 * $span} {
    foreach term $terms {
      $term connect $net
    }
    return 1
  }
  set leaves 0
  set side 0
  foreach half [rsq_split_halves $terms $span] {
    foreach part [expr {[llength $half] > $leaf ? [rsq_split_halves $half $span] : [list $half]}] {
      if {[llength $part]} {
        incr leaves [rsq_enable_tree ${name}_$side $master $net $part $leaf $span]
        incr side
      }
    }
  }
  return $leaves
}
set leaves [rsq_enable_tree scan_enable_tree $enable_master $enable_net $loads $enable_leaf $enable_span]
set buffers 0
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree* [$inst getName]]} {
    incr buffers
  }
}
puts [format "scan enable tree: %d loads, %d leaves, %d buffers" [llength $loads] $leaves $buffers]
