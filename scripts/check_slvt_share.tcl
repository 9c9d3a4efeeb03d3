# SLVT share across both levels

# Usage: LINK_ODB=... TOP_ODB=... openroad -no_init -exit scripts/check_slvt_share.tcl
# The defaults are the final databases under build/. SLVT_LIMIT (percent)
# replaces the specification's 32.

set root [file normalize [file join [file dirname [info script]] ..]]
set link_odb [file join $root build/rsq_link/results/6_final.odb]
if {[info exists ::env(LINK_ODB)]} {
  set link_odb $::env(LINK_ODB)
}
set top_odb [file join $root build/rsq_top/results/6_final.odb]
if {[info exists ::env(TOP_ODB)]} {
  set top_odb $::env(TOP_ODB)
}
set limit 32.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
}

proc stop {message} {
  puts "check_slvt_share: $message"
  puts "check_slvt_share: FAIL"
  exit 1
}

if {![string is double -strict $limit] || $limit < 0} {
  stop "SLVT_LIMIT '$limit' is not a percentage"
}

# Read each level into its own database, because the top holds the partition
# only as an abstract and its cells live in the partition's database.
proc read_level {file} {
  puts "check_slvt_share: reading $file"
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    stop "cannot read $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$file holds no design"
  }
  return [$chip getBlock]
}

# Sort instances by flavour. Taps, fill and decap have no logic function, so
# they are counted apart and left out of the share, as are macros.
proc count_level {block} {
  set counts [dict create SL 0 L 0 R 0 tap 0 fill 0 decap 0 macro 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match BLOCK* [$master getType]]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts tap
    } elseif {[string match FILLER* $name]} {
      dict incr counts fill
    } elseif {[string match DECAP* $name]} {
      dict incr counts decap
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    } else {
      lappend unknown $name
    }
  }
  dict set counts unknown [lsort -unique $unknown]
  dict set counts cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
  return $counts
}

set link_block [read_level $link_odb]
set top_block [read_level $top_odb]
set link_name [$link_block getName]

# count the partition's instances in the top
set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $link_name} {
    incr copies
  }
}
puts "check_slvt_share: [$top_block getName] places $link_name $copies times"
if {$copies != 8} {
  stop "expected 8 instances of $link_name in [$top_block getName], found $copies"
}

set link [count_level $link_block]
set top [count_level $top_block]
foreach level [list $link $top] block [list $link_block $top_block] {
  if {[llength [dict get $level unknown]]} {
    stop "[$block getName] has standard cells of no known flavour: [lrange [dict get $level unknown] 0 9]"
  }
  if {[dict get $level cells] == 0} {
    stop "[$block getName] has no logic cell"
  }
}

# combine the levels
set copied [dict create]
set total [dict create]
foreach key {SL L R cells tap fill decap macro} {
  dict set copied $key [expr {$copies * [dict get $link $key]}]
  dict set total $key [expr {[dict get $top $key] + [dict get $copied $key]}]
}

# print the table
puts "check_slvt_share: taps (TAPCELL*), fill (FILLER*), decap (DECAP*) and macros (register files, and the partitions in the top) are counted apart and left out of the share"
set format "check_slvt_share: %-20s %8s %8s %8s %8s %7s %6s %6s %6s %6s"
puts [format $format level cells SLVT LVT RVT "SLVT %" taps fill decap macros]
set labels [list "$link_name (one)" "$link_name x $copies" "[$top_block getName] (own)" "both levels"]
foreach label $labels level [list $link $copied $top $total] {
  set share [format %.2f [expr {100.0 * [dict get $level SL] / [dict get $level cells]}]]
  set row {}
  foreach key {cells SL L R} {
    lappend row [dict get $level $key]
  }
  lappend row $share
  foreach key {tap fill decap macro} {
    lappend row [dict get $level $key]
  }
  puts [format $format $label {*}$row]
}

# judge the combined share
set share [expr {100.0 * [dict get $total SL] / [dict get $total cells]}]
puts [format "check_slvt_share: SLVT %d of %d logic cells, %.2f%% against a limit of %.2f%%" \
  [dict get $total SL] [dict get $total cells] $share $limit]
if {$share > $limit} {
  puts [format "check_slvt_share: FAIL SLVT share %.2f%% over the limit of %.2f%%" $share $limit]
  puts "check_slvt_share: FAIL"
  exit 1
}
puts "check_slvt_share: PASS"
