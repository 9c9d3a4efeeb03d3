# Deliberate test bug: top die grown to the west

# Usage: WIDEN_ODB=FILE openroad -no_init -exit tests/cases/channel_wide.tcl
# Moves the die's west edge out by 12 um, so the west partitions' outer
# channels are about 14 um wide, and check-utilization must fail on them.

set odb_file $::env(WIDEN_ODB)

# Read the top
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]

# Move the west edge
set die [$block getDieArea]
set step [expr {12 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [expr {[$die xMin] - $step}] [$die yMin] [$die xMax] [$die yMax]]
set die [$block getDieArea]
puts "channel_wide: die now [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write a new file, so that no link to the original is written through
odb::write_db $db $odb_file.wide
file rename -force $odb_file.wide $odb_file
