# Register file clocks and timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the first level of the tree below its root buffer. The delay chain
# that balances the register tree starts on the port net too, with a fanout
# of one, so the root buffer is the port net's buffer with the widest fanout.
set db [ord::get_db]
set port_net [[$block findBTerm core_clk] getNet]
set root_net "NULL"
foreach term [$port_net getITerms] {
  set inst [$term getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$root_net eq "NULL" || [llength [$net getITerms]] > [llength [$root_net getITerms]]} {
    set root_net $net
  }
}
if {$root_net eq "NULL"} {
  error "cts_post: found no root buffer on the core_clk port net"
}
set first_level {}
foreach term [$root_net getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend first_level [[$inst findITerm Y] getNet] {*}[$inst getLocation]
  }
}
if {![llength $first_level]} {
  set first_level [list $root_net {*}[[[lindex [$root_net getITerms] 0] getInst] getLocation]]
}

# Clock each register file from a buffer of its own, fed from the nearest
# first-level net. One buffer for a row of five drove 260 fF across the row,
# so the files saw the clock 20 ps after the registers with a slew of 300 ps,
# and every path into them needed hold cells. With a buffer each they see it
# about 80 ps before the registers at the slow corner, which meets their
# 50 ps of write hold, and their write paths have the slack to spare.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set macros {}
foreach entry $::link_macro_clock_pins {
  lassign $entry inst_name pin
  dict lappend macros $inst_name [[$block findInst $inst_name] findITerm $pin]
}
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
dict for {inst_name iterms} $macros {
  set inst [$block findInst $inst_name]
  set x 0
  foreach iterm $iterms {
    incr x [[$iterm getBBox] xCenter]
  }
  set x [expr {$x / [llength $iterms]}]

  # place the buffer in the middle band, beside the file's pin edge
  set box [$inst getBBox]
  set south [expr {[$box yMin] < $centre}]
  set buffer_y [expr {$south ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height}]

  set feed ""
  set best 0
  foreach {net fx fy} $first_level {
    set distance [expr {abs($fx - $x) + abs($fy - $buffer_y)}]
    if {$feed eq "" || $distance < $best} {
      set feed $net
      set best $distance
    }
  }
  regsub -all {[^A-Za-z0-9]+} [string map {u_skew_buf/ "" .u_sram/u_macro ""} $inst_name] _ suffix
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buf_$suffix]
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts_post: %s clocked by %s, fed from %s" $inst_name [$buffer getName] [$feed getName]]
}
global_connect

# Stitch the chains again by clock leaf, now that the leaves are known, so
# that the shift paths between neighbours on one leaf need no hold cells.
set ::env(SCAN_ORDER) leaves
source $::env(RSQ_ROOT)/flow/common/scan_stitch.tcl
global_connect

# read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(LINK_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalise the new cells. The scan inputs need
# a hold cell each at the fast corner, more than the default limit of 20% new
# buffers.
repair_timing_helper -max_buffer_percent 40

# Put a delay cell in front of each input that repair_timing leaves short of
# hold.
source $::env(LINK_FLOW_DIR)/hold_delay.tcl
set inserted [link_hold_delay_cells cts {estimate_parasitics -placement}]
puts "cts_post: $inserted delay cells put in front of inputs short of hold"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
