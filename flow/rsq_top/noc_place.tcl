# Place the NoC output registers beside their pins, before global placement
#
# In the release run R2 the global placer spread the 544 NoC output
# registers over the whole output queue, 90 um deep below the north edge
# (u_noc_out/g_out[0] from y = 463.6 to 552.1 um), and put the queue's
# control registers (noc_vld, the pointers and counts) at its south end, 110
# um from the noc_rdy pin. noc_rdy, with its 445 ps input delay, then crossed
# the queue twice: 51 um from the pin to its first buffer, 51 um more to the
# OR gate of out_free beside noc_vld, and back north through four buffers to
# the registers' enables, 348 ps from the port at SS. Its paths kept +0.5 ps
# only because the output groups were clocked a delay stage late, which put
# them 40 to 69 ps after the top's mean clock arrival, over the 44.5 ps port
# register window.
#
# This step places each NoC output register in a band along the north edge
# of the spine, in the order of its pin, so that noc_data and noc_side run
# straight up to their pins, and the registers that capture noc_rdy as well
# (noc_vld, the pointers and counts) at the band's end nearest the noc_rdy
# pin. They are placed on every other slot of the rows, so that their enable
# gates and the buffers of out_free find room among them, and are fixed
# (FIRM) so that global placement builds the rest around them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc noc_place_pin_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "noc_place: no port $name"
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "noc_place: port $name has no pin"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the registers and the x of the pin that each one serves
set slices 8
set slice_width 68
set data_width 512
set targets {}
set rdy_x [noc_place_pin_x $block noc_rdy]
set control 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  if {[regexp {^u_noc_out/g_out\[(\d+)\]\.value\[(\d+)\]} $name -> slice bit]} {
    set index [expr {$slice * $slice_width + $bit}]
    if {$index < $data_width} {
      set port "noc_data\[$index\]"
    } else {
      set port "noc_side\[[expr {$index - $data_width}]\]"
    }
    lappend targets [list [noc_place_pin_x $block $port] $index $inst]
  } elseif {[regexp {^u_noc_out/(noc_vld|wr_ptr|rd_ptr|fifo_count|free_count)\M} $name]} {
    lappend targets [list $rdy_x [incr control -1] $inst]
  }
}
set expected [expr {$slices * $slice_width}]
if {[llength $targets] != $expected + 19} {
  error "noc_place: found [llength $targets] registers, expected $expected output and 19 control registers"
}
set targets [lsort -integer -index 0 [lsort -integer -index 1 $targets]]

# the band: the spine between the partition columns, below the core's top
set west {}
set east {}
set top {}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
  if {[$box xMax] <= $middle} {
    set west [expr {$west eq "" ? [$box xMax] : max($west, [$box xMax])}]
  } else {
    set east [expr {$east eq "" ? [$box xMin] : min($east, [$box xMin])}]
  }
}
if {$west eq "" || $east eq ""} {
  error "noc_place: no partition column on one side of the spine"
}
set band_x0 $west
set band_x1 $east

# The rows of the band, from the top down, each cut to the spine. The band
# starts below the partitions' top edge: the rows of the channel between
# them and the die edge are fed only from the sides, and with the band in
# them run T10 read 23.5 mV of static drop on VSS there (3.36%), against
# 3.7 mV in the rows just below.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $middle || [$box xMax] < $middle || [$box yMax] > $top} continue
  lappend rows [list [$box yMin] $row]
}
set rows [lsort -integer -decreasing -index 0 $rows]
if {![llength $rows]} {
  error "noc_place: no row spans the spine"
}
foreach entry [lrange $rows 0 39] {
  set box [[lindex $entry 1] getBBox]
  set band_x0 [expr {max($band_x0, [$box xMin])}]
  set band_x1 [expr {min($band_x1, [$box xMax])}]
}
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set reg_width [[[lindex $targets 0 2] getMaster] getWidth]
set pitch [expr {2 * $reg_width}]
set columns [expr {($band_x1 - $band_x0) / $pitch}]
set depth [expr {int(ceil(double([llength $targets]) / $columns))}]
if {$depth + 2 > [llength $rows]} {
  error "noc_place: $depth rows wanted, [llength $rows] in the spine"
}
puts [format "noc_place: band x %.3f to %.3f um, %d columns of %d rows" \
  [expr {double($band_x0) / $dbu}] [expr {double($band_x1) / $dbu}] $columns $depth]

# occupied intervals of each row in the band
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry [lrange $rows 0 [expr {$depth + 1}]] {
    lassign $entry y row
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}
proc noc_place_free {intervals x0 x1} {
  foreach span $intervals {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Fill the columns from the west, each from the top row down, in pin order;
# a register whose slot is taken moves along its row to the nearest free
# slot on the site grid.
set placed 0
set index 0
foreach target $targets {
  lassign $target pin_x order inst
  set width [[$inst getMaster] getWidth]
  set column [expr {$index / $depth}]
  set level [expr {$index % $depth}]
  incr index
  lassign [lindex $rows $level] y row
  set origin [lindex [$row getOrigin] 0]
  set want [expr {$band_x0 + $column * $pitch}]
  set want [expr {$origin + (($want - $origin + $site_width - 1) / $site_width) * $site_width}]
  set spot ""
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$want + $step * $site_width}] [expr {$want - $step * $site_width}]] {
      if {$x < $band_x0 || $x + $width > $band_x1} continue
      if {[noc_place_free [expr {[info exists taken($y)] ? $taken($y) : {}}] $x [expr {$x + $width}]]} {
        set spot $x
        break
      }
    }
    if {$spot ne ""} break
  }
  if {$spot eq ""} {
    error "noc_place: no free slot for [$inst getName] in the row at y [expr {double($y) / $dbu}]"
  }
  lappend taken($y) [list $spot [expr {$spot + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $spot $y
  $inst setPlacementStatus FIRM
  incr placed
}
puts "noc_place: fixed $placed NoC output and control registers in the north band"
