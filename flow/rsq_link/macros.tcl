# Register file placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# find the register files by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 10} {
  error "expected 10 register files, found [llength $macros]"
}

# Leave a pin channel east of every macro. A channel of 5.032 um makes the
# column pitch a whole number of M3 and M5 tracks (13.392 um), so the M5 straps
# that the grid puts over one column fall over every column.
set channel [expr {round(5.032 * $dbu)}]
set master [[lindex $macros 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pitch [expr {$width + $channel}]

# place two rows of five, south row first, pin edges facing east
set north_y [expr {[$core yMax] - $height}]
# Keep the north row's M4 pins on the M4 tracks (48 nm pitch, 12 nm offset).
# Turned by R180, the lowest pin centre lies 72 nm below the macro's top edge
# (60 nm from the pin to the edge plus the track offset).
set track [expr {round(0.048 * $dbu)}]
set north_y [expr {$north_y - (($north_y + $height - round(0.072 * $dbu)) % $track)}]
# Keep the south row's pins on the tracks too: its lowest pin centre lies
# 60 nm above the macro's bottom edge.
set south_y [$core yMin]
set south_offset [expr {($south_y + round(0.060 * $dbu) - round(0.012 * $dbu)) % $track}]
if {$south_offset} {
  set south_y [expr {$south_y + $track - $south_offset}]
}

set index 0
foreach entry $macros {
  set inst [lindex $entry 1]
  set column [expr {$index % 5}]
  set x [expr {[$core xMin] + $column * $pitch}]
  if {$index < 5} {
    set y $south_y
    set orient MY
  } else {
    set y $north_y
    set orient R180
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-5s at %.3f %.3f" [$inst getName] $orient [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}
