# Partition utilization and top-level channels

# Usage: LINK_ODB=... TOP_ODB=... openroad -no_init -exit scripts/check_utilization.tcl
# The defaults are the final databases under build/. UTILIZATION_BAND (two
# percentages) and CHANNEL_LIMIT (um) replace the limits below.

set root [file normalize [file join [file dirname [info script]] ..]]
set link_odb [file join $root build/rsq_link/results/6_final.odb]
if {[info exists ::env(LINK_ODB)]} {
  set link_odb $::env(LINK_ODB)
}
set top_odb [file join $root build/rsq_top/results/6_final.odb]
if {[info exists ::env(TOP_ODB)]} {
  set top_odb $::env(TOP_ODB)
}

# The specification's 52% counts cells, taps and macros over the core, as
# sign-off does. The outline was sized for it at placement, and routing adds
# the clock tree and hold cells. Three points either way is about 300 um2, an
# eighth of the partition's cell area.
set specified 52.0
set band {49.0 55.0}
if {[info exists ::env(UTILIZATION_BAND)]} {
  set band $::env(UTILIZATION_BAND)
}
set channel_limit 10.0
if {[info exists ::env(CHANNEL_LIMIT)]} {
  set channel_limit $::env(CHANNEL_LIMIT)
}

set failures 0
proc fail {message} {
  global failures
  puts "check_utilization: FAIL $message"
  incr failures
}
proc stop {message} {
  puts "check_utilization: $message"
  puts "check_utilization: FAIL"
  exit 1
}

if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] || ![string is double -strict [lindex $band 1]]} {
  stop "UTILIZATION_BAND '$band' is not two percentages"
}
if {![string is double -strict $channel_limit]} {
  stop "CHANNEL_LIMIT '$channel_limit' is not a width in um"
}

# Read each level into its own database, because the top holds the partition
# only as an abstract.
proc read_level {file} {
  puts "check_utilization: reading $file"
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

set link_block [read_level $link_odb]
set link_name [$link_block getName]
set dbu [$link_block getDbUnitsPerMicron]
proc area {box} {
  global dbu
  return [expr {double([$box dx]) / $dbu * [$box dy] / $dbu}]
}

# sum the partition's areas by kind
set areas [dict create cells 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0]
set counts [dict create cells 0 tap 0 fill 0 decap 0 macro 0]
foreach inst [$link_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match BLOCK* [$master getType]]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match FILLER* $name]} {
    set kind fill
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) / $dbu * [$master getHeight] / $dbu}]
}
set core [area [$link_block getCoreArea]]
set rows 0.0
foreach row [$link_block getRows] {
  set rows [expr {$rows + [area [$row getBBox]]}]
}
if {$core <= 0 || $rows <= 0 || [dict get $counts cells] == 0} {
  stop "$link_name has no core, no rows or no cells"
}
foreach kind {cells tap decap fill macro} label {"standard cells (logic)" "taps (TAPCELL*)" "decap (DECAP*)" "fill (FILLER*)" "macros"} {
  puts [format "check_utilization: %-24s %7d %10.1f um2" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "check_utilization: %-24s %7s %10.1f um2" core "" $core]
puts [format "check_utilization: %-24s %7s %10.1f um2" "rows" "" $rows]

# compute utilization by each definition
set cells [dict get $areas cells]
set taps [dict get $areas tap]
set macros [dict get $areas macro]
set signoff_utilization [expr {100.0 * ($cells + $taps + $macros) / $core}]
set flow_utilization [expr {100.0 * $cells / ($core - $macros)}]
set placer_utilization [expr {100.0 * $cells / ($rows - $taps)}]
puts [format "check_utilization: sign-off, cells, taps and macros over the core: %.1f%%" $signoff_utilization]
puts [format "check_utilization: flow, cells over the core less macros: %.1f%%" $flow_utilization]
puts [format "check_utilization: placer, cells over the rows less taps: %.1f%%" $placer_utilization]
lassign $band low high
if {$signoff_utilization < $low || $signoff_utilization > $high} {
  fail [format "utilization %.1f%% outside %.1f to %.1f%% (specification %.0f%% at RTL freeze)" \
    $signoff_utilization $low $high $specified]
} else {
  puts [format "check_utilization: ok utilization %.1f%% within %.1f to %.1f%% (specification %.0f%% at RTL freeze)" \
    $signoff_utilization $low $high $specified]
}

# find the partitions in the top
set top_block [read_level $top_odb]
set die [$top_block getDieArea]
set top_dbu [$top_block getDbUnitsPerMicron]
set boxes [dict create]
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $link_name} {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "check_utilization: [$top_block getName] places $link_name [dict size $boxes] times"
if {[dict size $boxes] != 8} {
  stop "expected 8 instances of $link_name in [$top_block getName], found [dict size $boxes]"
}

# Measure the free strip on each side of every partition, to the nearest
# partition that faces it or else to the die edge. Between the columns it is
# the spine, which is not a plain channel.
set die_edges [list [$die yMax] [$die yMin] [$die xMin] [$die xMax]]
set channels {}
set spines {}
foreach name [lsort -dictionary [dict keys $boxes]] {
  lassign [dict get $boxes $name] x1 y1 x2 y2
  foreach side {north south west east} edge $die_edges {
    set gap [switch $side {
      north {expr {$edge - $y2}}
      south {expr {$y1 - $edge}}
      west {expr {$x1 - $edge}}
      east {expr {$edge - $x2}}
    }]
    set neighbour ""
    dict for {other other_box} $boxes {
      if {$other eq $name} continue
      lassign $other_box ox1 oy1 ox2 oy2
      switch $side {
        north {
          set facing [expr {$ox1 < $x2 && $ox2 > $x1 && $oy1 + $oy2 > $y1 + $y2}]
          set distance [expr {$oy1 - $y2}]
        }
        south {
          set facing [expr {$ox1 < $x2 && $ox2 > $x1 && $oy1 + $oy2 < $y1 + $y2}]
          set distance [expr {$y1 - $oy2}]
        }
        west {
          set facing [expr {$oy1 < $y2 && $oy2 > $y1 && $ox1 + $ox2 < $x1 + $x2}]
          set distance [expr {$x1 - $ox2}]
        }
        east {
          set facing [expr {$oy1 < $y2 && $oy2 > $y1 && $ox1 + $ox2 > $x1 + $x2}]
          set distance [expr {$ox1 - $x2}]
        }
      }
      if {$facing && $distance < $gap} {
        set gap $distance
        set neighbour $other
      }
    }
    set width [expr {double($gap) / $top_dbu}]
    if {$neighbour eq ""} {
      lappend channels [list "$name to the $side die edge" $width]
    } elseif {$side eq "south"} {
      lappend channels [list "$name to $neighbour" $width]
    } elseif {$side eq "east"} {
      lappend spines [list "$name to $neighbour" $width]
    }
  }
}

# judge the plain channels
set worst {}
foreach entry $channels {
  lassign $entry label width
  if {$width < 0} {
    fail [format "%s overlaps by %.3f um" $label [expr {-$width}]]
  } elseif {$width > $channel_limit} {
    fail [format "channel %s is %.3f um, over %.3f um" $label $width $channel_limit]
  } else {
    puts [format "check_utilization: ok channel %-32s %8.3f um" $label $width]
  }
  if {![llength $worst] || $width > [lindex $worst 1]} {
    set worst $entry
  }
}
foreach entry $spines {
  lassign $entry label width
  if {$width < 0} {
    fail [format "%s overlaps by %.3f um" $label [expr {-$width}]]
  } else {
    puts [format "check_utilization: spine %-35s %8.3f um (not a plain channel)" $label $width]
  }
}
puts [format "check_utilization: worst (widest) plain channel %.3f um (%s) against %.3f um" \
  [lindex $worst 1] [lindex $worst 0] $channel_limit]

if {$failures} {
  puts "check_utilization: $failures failures"
  puts "check_utilization: FAIL"
  exit 1
}
puts "check_utilization: PASS"
