# Deliberate test bug: partition cells swapped to SLVT

# Usage: SWAP_ODB=FILE openroad -no_init -exit tests/cases/slvt_swap.tcl
# Stands for a repair that took the partition's logic to SLVT: 45% of its
# logic cells end up SLVT, so check-slvt must fail over both levels.

set odb_file $::env(SWAP_ODB)
set share 0.45

# Read the partition
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]

# Collect the RVT and LVT logic cells that have an SLVT master
set logic 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  incr logic
  if {$flavour eq "SL"} {
    incr slvt
  } elseif {[set master [$db findMaster ${base}_ASAP7_75t_SL]] ne "NULL"} {
    lappend candidates [list $inst $master]
  }
}

# Swap the first ones until the share is reached
set wanted [expr {int(ceil($share * $logic)) - $slvt}]
if {$wanted <= 0 || $wanted > [llength $candidates]} {
  puts "slvt_swap: cannot reach [expr {100 * $share}]% SLVT ($slvt of $logic, [llength $candidates] candidates)"
  exit 1
}
foreach pair [lrange $candidates 0 [expr {$wanted - 1}]] {
  lassign $pair inst master
  $inst swapMaster $master
}
puts "slvt_swap: swapped $wanted cells, [expr {$slvt + $wanted}] of $logic logic cells SLVT"

# Write a new file, so that no link to the original is written through
odb::write_db $db $odb_file.swap
file rename -force $odb_file.swap $odb_file
