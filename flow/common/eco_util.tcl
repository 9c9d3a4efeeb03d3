# Procedures of the timing ECO stages

# Print the worst slack and the endpoints short of each margin, and append
# them to a report.
proc eco_report_slack {stage setup_margin hold_margin report} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_short [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $setup_margin]]
  set hold_short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin]]
  set line [format "eco: %s: setup %.2f ps, %d endpoints under %s ps; hold %.2f ps, %d endpoints under %s ps" \
    $stage $setup $setup_short $setup_margin $hold $hold_short $hold_margin]
  puts $line
  set channel [open $report a]
  puts $channel $line
  foreach {kind margin} [list max $setup_margin min $hold_margin] {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $margin] {
      puts $channel [format "  %s %8.2f %s from %s" $kind [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
    }
  }
  close $channel
}

# Cells that are new, or whose master, place, orientation or nets differ
# from the note taken before the repair.
proc eco_signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets
}

proc eco_note_insts {block} {
  set note [dict create]
  foreach inst [$block getInsts] {
    dict set note [$inst getName] [eco_signature $inst]
  }
  return $note
}

proc eco_changed_insts {block note} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $note $name] || [dict get $note $name] ne [eco_signature $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# the pins of each signal net, by name
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc eco_note_nets {block} {
  set note [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set note [$net getName] [eco_net_pins $net]
    }
  }
  return $note
}

# The signal nets to route again: the new ones, those whose pins differ
# from the note, and every net on a cell that is new, moved or resized.
# A cell that only gained a new net on one pin keeps its other nets.
proc eco_changed_nets {block net_note inst_note} {
  set nets [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $net_note $name]
        || [dict get $net_note $name] ne [eco_net_pins $net])} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $inst_note $name]
        && [lrange [dict get $inst_note $name] 0 3] eq [lrange [eco_signature $inst] 0 3]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the violations in a detailed router's report; a missing report counts as
# a failure
proc eco_count_markers {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# Read sign-off's parasitics over placement estimates, so that every net
# keeps its extracted values and only the nets that the repair changes get
# estimates. Never extract in the ECO's own run: extraction rewrites each net's
# wire as one ordered path, and the detailed router then reads the segment
# after every downward via on the via's upper layer (run E1).
proc eco_read_parasitics {spef_dir} {
  foreach corner {SS FF} {
    if {![file exists $spef_dir/$corner.spef]} {
      error "eco: no sign-off parasitics $spef_dir/$corner.spef"
    }
  }
  estimate_parasitics -placement
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
}

# list the added and resized cells, one a line with the old and new master
proc eco_report_cells {changed note report} {
  set channel [open $report w]
  foreach inst $changed {
    set name [$inst getName]
    set old [expr {[dict exists $note $name] ? [lindex [dict get $note $name] 3] : "new"}]
    puts $channel "$name $old [[$inst getMaster] getName]"
  }
  close $channel
}

# Legalise with the old cells locked, so that only new and resized cells move.
proc eco_legalise {block note} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $note $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $note $name] 3] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Route the given nets again, and the nets that the base route left with a
# marker. If the router finds a pin with no access point (DRT-1231) on a net
# that kept its wires, route the nets of that pin's cell again, up to three
# times; if it still stops, take every signal wire off and route the whole
# block again along its guides. Violations left are routed again the same
# way. Fails on an unrouted net or a violation left.
proc eco_route {block nets base_drc_report} {
  if {[file exists $base_drc_report]} {
    set channel [open $base_drc_report]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    close $channel
  }
  eco_destroy_wires $nets
  puts "eco: [dict size $nets] nets routed again"

  # Congestion left by the incremental global route goes on to the detailed
  # router, whose result is checked below: the spine's third round in run
  # T9 stopped here (GRT-0116) on 1,661 nets.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

  # Take the non-default rule off the clock nets that keep their wires, and
  # put it back after the route. The router reads their narrowed ends at the
  # pins with the rule's double spacing, finds 81 violations against the
  # rails in the unchanged block, and moves the trunks to clear them (run E1).
  set rules [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set rules [$net getName] [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: [dict size $rules] clock nets keep their wires without their rule in the route"

  set_propagated_clock [all_clocks]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set arguments [list -output_drc $report -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
  set capture $::env(REPORTS_DIR)/eco_route.log
  set failed [catch {tee -file $capture [list detailed_route {*}$arguments]} message]
  # A pin with no access point (DRT-1231) stops the router on a net that
  # kept its wires. Take the wires off the nets of that pin's cell and route
  # again, up to three times, before routing every net again: in release run
  # R3 the whole route that followed one such stop left 48 violations.
  set retries 0
  while {$failed && [string match *DRT-1231* $message] && $retries < 3} {
    set channel [open $capture]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set stuck [dict create]
    foreach {all pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set stuck [$net getName] $net
        }
      }
    }
    if {[dict size $stuck] == 0} break
    incr retries
    puts "eco: no access point on [expr {[llength $pins] / 2}] pins; [dict size $stuck] nets of their cells routed again (retry $retries)"
    eco_destroy_wires $stuck
    set failed [catch {tee -file $capture [list detailed_route {*}$arguments]} message]
  }
  dict for {name entry} $rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: the router stopped on a pin with no access point, routing every net again"
    set every [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set every [$net getName] $net
      }
    }
    eco_destroy_wires $every
    detailed_route {*}$arguments
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }

  # route the nets of every violation again
  # The router repairs a marker only between nets that it routes, so the
  # markers against wires that were kept stay through every pass. In run
  # T13 the second round's route left 614 of them, shorts and end-of-line
  # spacing among the head muxes, unchanged over its last passes. Take the
  # wires off every net that a marker names and route again, twice at most,
  # then every net along its guides.
  set markers [eco_count_markers $report]
  set passes 0
  while {$markers > 0 && $passes < 2} {
    set channel [open $report]
    set marked [dict create]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marked $name $net
      }
    }
    close $channel
    if {[dict size $marked] == 0} break
    incr passes
    puts "eco: $markers violations left; [dict size $marked] nets that they name routed again (pass $passes)"
    eco_destroy_wires $marked
    detailed_route {*}$arguments
    set markers [eco_count_markers $report]
  }
  if {$markers > 0} {
    puts "eco: $markers violations left, routing every net again"
    set every [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set every [$net getName] $net
      }
    }
    eco_destroy_wires $every
    detailed_route {*}$arguments
    set markers [eco_count_markers $report]
  }
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/eco_failed.odb
    error "eco: the route left $markers violations, see $report"
  }
  puts "eco: routed with no violation"
}
