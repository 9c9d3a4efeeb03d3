# Link partition floorplan check

# Usage: openroad -exit scripts/check_link_floorplan.tcl
# LINK_ODB (default build/rsq_link/results/3_place.odb) and LINK_MODE
# (func or shift) select the database and the constraints.

set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file [file join $root build/rsq_link/results/3_place.odb]
if {[info exists ::env(LINK_ODB)]} {
  set odb_file [file normalize $::env(LINK_ODB)]
}
set mode func
if {[info exists ::env(LINK_MODE)]} {
  set mode $::env(LINK_MODE)
}
set sdc_file [file join $root constraints/rsq_link.$mode.sdc]
set config_file [file join $root flow/rsq_link/config.mk]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# read the flow settings
set settings [dict create]
set config [open $config_file]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "flow/rsq_link/config.mk sets no $name"
  }
  return [dict get $settings $name]
}

# Floorplan targets: utilization of the core (cells, taps and macros) at the
# specification's 52% within a few points, about 5 um at a macro pin edge, at
# most 10 um for a plain channel.
set utilization_limits {49.0 55.0}
set pin_channel_limits {4.5 5.5}
set plain_channel_limit 10.0
set slvt_limit 32.0
set macro_master fakeregfile_128x64

# hold the flow's layers to signals on M1 to M5 and supply pins on M6
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  if {[lsearch $layer_order [setting $name]] > [lsearch $layer_order M5]} {
    fail "setting $name = [setting $name] is above M5"
  } else {
    pass "setting $name = [setting $name]"
  }
}

# read the placed design with the slow corner
puts "reading $odb_file"
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt [setting ASAP7_USE_VT] {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Count object queries that match nothing while the constraints are read.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
puts "reading $sdc_file"
read_sdc $sdc_file
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
if {[llength $empty_queries]} {
  foreach query $empty_queries {
    fail "constraint matches nothing: $query"
  }
} else {
  pass "every object query in the constraints matches"
}

# every endpoint constrained
source $platform/setRC.tcl
estimate_parasitics -placement
set report [file join [file dirname $odb_file] check_setup_$mode.rpt]
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set lines {}
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $channel
if {[llength $lines]} {
  fail "check_setup reports [llength $lines] lines, first: [lindex $lines 0] (see $report)"
} else {
  pass "check_setup finds no unconstrained endpoint, unclocked register or loop"
}

# placement legality and utilization
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  pass "check_placement is clean"
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set used [expr {$used + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set used [expr {$used + $area}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% of %d cells over %.0f%%" $slvt_share $cells $slvt_limit]
} else {
  pass [format "SLVT share %.1f%% of %d cells" $slvt_share $cells]
}

# macros: count, status, inside the die, no overlap, pin edge facing east
if {[llength $macros] != 10} {
  fail "found [llength $macros] $macro_master macros, expected 10"
}
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # find the pin edge from the placed signal pins
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lappend pin_x [[$iterm getBBox] xMax]
  }
  set pin_x [lsort -integer -unique $pin_x]
  if {[lindex $pin_x end] - [lindex $pin_x 0] > $dbu || abs([lindex $pin_x end] - [$box xMax]) > $dbu} {
    fail "macro $name ([$inst getOrient]) has its pins off its east edge"
  }
}
pass "checked [llength $macros] macros for status, die, overlap and pin edge"

# channels: free strip east of each pin edge, plain gaps to the west
foreach entry $boxes {
  lassign $entry name x1 y1 x2 y2
  set east [$die xMax]
  set west [$die xMin]
  foreach other $boxes {
    lassign $other other_name ox1 oy1 ox2 oy2
    if {$other_name eq $name || $oy1 >= $y2 || $oy2 <= $y1} continue
    if {$ox1 >= $x2} {
      set east [expr {min($east, $ox1)}]
    }
    if {$ox2 <= $x1} {
      set west [expr {max($west, $ox2)}]
    }
  }
  set pin_channel [um [expr {$east - $x2}]]
  lassign $pin_channel_limits low high
  if {$east != [$die xMax] && ($pin_channel < $low || $pin_channel > $high)} {
    fail [format "macro %s pin channel %.2f um outside %.1f to %.1f" $name $pin_channel $low $high]
  }
  if {$east == [$die xMax] && $pin_channel < $low} {
    fail [format "macro %s pin edge %.2f um from the spine edge" $name $pin_channel]
  }
  set plain [um [expr {$x1 - $west}]]
  if {$west == [$die xMin] && $plain > $plain_channel_limit} {
    fail [format "macro %s stands %.2f um off the outer edge" $name $plain]
  }

  # keep-out: no standard cell and no M5 strap in the pin channel
  set channel_box [list $x2 $y1 [expr {$x2 + round([lindex $pin_channel_limits 0] * $dbu)}] $y2]
  lassign $channel_box cx1 cy1 cx2 cy2
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMin] < $cx2 && [$box xMax] > $cx1 && [$box yMin] < $cy2 && [$box yMax] > $cy1} {
      fail "cell [$inst getName] stands in the pin channel of $name"
      break
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMin] < $cx2 && [$wire xMax] > $cx1 && [$wire yMin] < $cy2 && [$wire yMax] > $cy1} {
          fail "M5 strap of [$net getName] runs in the pin channel of $name"
        }
      }
    }
  }
}
pass "checked pin channels, plain gaps and keep-outs"

# pin sides and layers
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique $layers] ne "M6"} {
      fail "supply pin $name on [lsort -unique $layers], not M6"
    }
    continue
  }
  set side [expr {[string match lnk_* $name] ? "west" : "east"}]
  if {![llength $sides] || [lsort -unique $sides] ne $side} {
    if {[incr misplaced] <= 5} {
      fail "pin $name on [lsort -unique $sides] ([lsort -unique $layers]), expected $side"
    }
  } elseif {[lsearch $layer_order [lindex [lsort $layers] end]] > [lsearch $layer_order M5]} {
    fail "pin $name on [lsort -unique $layers], above M5"
  }
}
if {!$misplaced} {
  pass "link pins on the outer edge, every other pin on the spine edge"
}

# supply: every instance's supply pins on VDD or VSS, M6 symmetric, grid connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr floating] <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
set centre [expr {[$die xMin] + [$die xMax]}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set m6 {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend m6 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set asymmetric 0
  foreach wire $m6 {
    lassign $wire x1 y1 x2 y2
    if {[lsearch -exact $m6 [list [expr {$centre - $x2}] $y1 [expr {$centre - $x1}] $y2]] < 0} {
      incr asymmetric
    }
  }
  if {![llength $m6] || $asymmetric} {
    fail "$net_name has [llength $m6] M6 straps, $asymmetric not mirrored about the vertical centre line"
  } else {
    pass "$net_name has [llength $m6] M6 straps, symmetric about the vertical centre line"
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid $net_name: $message"
  } else {
    pass "check_power_grid $net_name"
  }
}
if {!$floating} {
  pass "every supply pin is connected"
}

# slack at the slow corner, for the record
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "info setup WNS %.1f ps, TNS %.1f ps at the slow corner, mode %s" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $mode]

if {$failures} {
  puts "check_link_floorplan: $failures failures"
  exit 1
}
puts "check_link_floorplan: pass"
