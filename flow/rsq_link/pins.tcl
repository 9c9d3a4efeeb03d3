# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macro rows by master, so that link pins stay between them on the outer edge.
set low 0
set high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] dy] / 2} {
    set low [expr {max($low, [$box yMax])}]
  } else {
    set high [expr {min($high, [$box yMin])}]
  }
}
set margin [expr {2 * $dbu}]
set low [expr {double($low + $margin) / $dbu}]
set high [expr {double($high - $margin) / $dbu}]

# split the ports by edge
set link {}
set spine {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match lnk_* [$bterm getName]]} {
    lappend link [$bterm getName]
  } else {
    lappend spine [$bterm getName]
  }
}

# link and credit on the outer (west) edge, everything else on the spine (east) edge
set_io_pin_constraint -region left:$low-$high -pin_names $link
set_io_pin_constraint -region right:* -pin_names $spine
puts "pins: [llength $link] on the outer edge between $low and $high um, [llength $spine] on the spine edge"
