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

# Clock each row of register files from a buffer of its own, fed from the
# nearest first-level net. The files then see the clock about 130 ps before
# the registers at the slow corner, which meets their 50 ps of write hold
# and leaves the read data hold of the registers that capture it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set rows {}
foreach entry $::link_macro_clock_pins {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  set row [expr {[[$inst getBBox] yMin] < $centre ? "south" : "north"}]
  dict lappend rows $row [$inst findITerm $pin]
}
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
dict for {row iterms} $rows {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

  # place the buffer on the row's side of the middle band
  set edge [expr {$row eq "south" ? 0 : 1 << 30}]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set edge [expr {$row eq "south" ? max($edge, [$box yMax]) : min($edge, [$box yMin])}]
  }
  set buffer_y [expr {$row eq "south" ? $edge + $row_height : $edge - 2 * $row_height}]

  set feed ""
  set best 0
  foreach {net fx fy} $first_level {
    set distance [expr {abs($fx - $x) + abs($fy - $buffer_y)}]
    if {$feed eq "" || $distance < $best} {
      set feed $net
      set best $distance
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buf_$row]
  $buffer setLocation $x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$row]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts_post: %d %s register file clock pins on %s, fed from %s" \
    [llength $iterms] $row [$buffer getName] [$feed getName]]
}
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
# hold. It gives up on the inputs from the spine ports, whose launch counts
# from the reference register, though they have setup slack to spare. Each
# cell is the smallest that covers the shortfall at the fast corner (delays
# in ps, fast and slow), and the largest that the setup slack allows.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cells {
  HB1xp67_ASAP7_75t_R 12 35
  HB2xp67_ASAP7_75t_R 19 55
  HB3xp67_ASAP7_75t_R 26 75
  HB4xp67_ASAP7_75t_R 35 100
}
set inserted 0
for {set pass 0} {$pass < 3} {incr pass} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend found [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  set chosen {}
  foreach {name hold_slack} $found {
    set setup_slack [get_property [get_pins $name] slack_max]
    set cell ""
    foreach {candidate fast slow} $delay_cells {
      if {$setup_slack < $slow + 10} break
      set cell $candidate
      if {$fast >= $hold_margin - $hold_slack} break
    }
    if {$cell ne ""} {
      lappend chosen $name $cell
    }
  }
  if {![llength $chosen]} break
  foreach {name cell} $chosen {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_delay_$inserted -net_name hold_delay_net_$inserted
    incr inserted
  }
  estimate_parasitics -placement
}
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
