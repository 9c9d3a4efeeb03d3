# Clock balance across the levels and timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cell BUFx4_ASAP7_75t_L

# keep the database with the built tree, ahead of the balance
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max

# read the partition's insertion delay at each corner from its view logs
set ::rsq_insertion {}
foreach corner {slow fast} {
  set log $::env(LINK_VIEWS)/$corner.log
  set value ""
  if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp "^clock insertion core_clk $corner: \[0-9\]+ flops, .* mean (\[0-9.\]+) ps" $line -> mean]} {
        set value $mean
      }
    }
    close $channel
  }
  if {$value eq ""} {
    error "cts_post: no clock insertion of the partition at the $corner corner in $log"
  }
  dict set ::rsq_insertion $corner $value
}
puts "cts_post: partition insertion [dict get $::rsq_insertion slow] ps slow, [dict get $::rsq_insertion fast] ps fast"

# Return the register clock pins below a clock net, through the tree's buffers.
proc rsq_clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend leaves [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  return $leaves
}

# Return the mean arrival of the pins, late (slow) or early (fast).
proc rsq_mean_arrival {pins late} {
  set property [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Return the pins that the tree builder hung on the end of a row's delay
# line: its own buffers, or registers that it left on the net.
proc rsq_row_roots {row} {
  set block [ord::get_db_block]
  if {![dict exists $::rsq_row_roots $row]} {
    set names {}
    foreach term [[$block findNet [lindex [dict get $::rsq_clock_lines $row] end]] getITerms] {
      if {[$term isInputSignal]} {
        lappend names [list [[$term getInst] getName] [[$term getMTerm] getName]]
      }
    }
    dict set ::rsq_row_roots $row $names
  }
  set terms {}
  foreach entry [dict get $::rsq_row_roots $row] {
    lappend terms [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
  }
  return $terms
}
set ::rsq_row_roots {}

# Collect the groups that are balanced: each row's directly clocked spine
# registers, the registers behind each spine clock gate, and each partition,
# whose registers stand its insertion delay after its clock pin. A root clock
# gate counts with its partition.
proc rsq_clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  dict for {row line} $::rsq_clock_lines {
    set direct {}
    foreach term [rsq_row_roots $row] {
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend direct {*}[rsq_clock_leaves [[$inst findITerm Y] getNet]]
      } else {
        lappend direct [$inst getName]/[[$term getMTerm] getName]
      }
    }
    lappend groups [list row $row $direct]
    foreach net_name $line {
      foreach term [[$block findNet $net_name] getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set leaves [rsq_clock_leaves [[$inst findITerm GCLK] getNet]]
        if {[llength $leaves] == 1 && [string match */core_clk [lindex $leaves 0]]} continue
        lappend groups [list gate [$inst getName] $leaves]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsq_link"} {
      lappend groups [list partition [$inst getName] [list [$inst getName]/core_clk]]
    }
  }
  return $groups
}

# Return a group's mean register arrival at one corner.
proc rsq_group_arrival {group late} {
  lassign $group kind name pins
  set arrival [rsq_mean_arrival $pins $late]
  if {$kind eq "partition"} {
    set arrival [expr {$arrival + [dict get $::rsq_insertion [expr {$late ? "slow" : "fast"}]]}]
  }
  return $arrival
}

# Print every group's mean arrival at both corners.
proc rsq_report_groups {title} {
  puts "cts_post: $title"
  foreach group [rsq_clock_groups] {
    lassign $group kind name pins
    puts [format "cts_post:   %-9s %-42s %5d sinks  slow %6.1f ps  fast %6.1f ps" $kind $name [llength $pins] \
      [rsq_group_arrival $group 1] [rsq_group_arrival $group 0]]
  }
}

# Put one delay cell in front of the given load pins and return its output net.
proc rsq_add_stage {terms name} {
  set first [lindex $terms 0]
  set box [[$first getInst] getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set pins [lmap term $terms {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
  # Loads moved by connect_pin leave the estimate out of step, which
  # insert_buffer refuses (EST-0104).
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::rsq_delay_cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_out
  return [$first getNet]
}
set ::rsq_delay_cell $delay_cell

# Return the position on its row's delay line of the net that a pin hangs on.
proc rsq_line_position {row term} {
  return [lsearch -exact [dict get $::rsq_clock_lines $row] [[$term getNet] getName]]
}

# Move load pins to another net of the delay line.
proc rsq_move_loads {terms net_name} {
  foreach term $terms {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    disconnect_pin [get_nets [[$term getNet] getName]] $pin
    connect_pin [get_nets $net_name] $pin
  }
}

rsq_report_groups "arrivals after the tree"

# Balance each group of spine registers to the partitions. Each row's tree
# and each spine clock gate hang on a point of the row's delay line, which
# moves up or down the line, and the line grows at its end where a group
# needs more delay. Partitions that come early get delay cells in front of
# their root gates. The partition's insertion grows less from the slow to
# the fast corner than the spine's buffers do, so each step count is the
# mean of the two corners' shortfalls.
set padding 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set groups [rsq_clock_groups]

  # measure one delay stage at each corner
  set first [get_pins clock_row1_delay_1/A]
  set last [get_pins clock_row1_delay_$::rsq_line_length/Y]
  set stage_slow [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $::rsq_line_length}]
  set stage_fast [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $::rsq_line_length}]

  # aim at the latest partition
  set target_slow 0.0
  set target_fast 0.0
  foreach group $groups {
    if {[lindex $group 0] eq "partition"} {
      set target_slow [expr {max($target_slow, [rsq_group_arrival $group 1])}]
      set target_fast [expr {max($target_fast, [rsq_group_arrival $group 0])}]
    }
  }

  set changes 0
  foreach group $groups {
    lassign $group kind name pins
    set steps [expr {round((($target_slow - [rsq_group_arrival $group 1]) / $stage_slow
                            + ($target_fast - [rsq_group_arrival $group 0]) / $stage_fast) / 2.0)}]
    if {$steps == 0} continue
    if {$kind eq "partition"} {
      foreach term [[[$block findITerm $name/core_clk] getNet] getITerms] {
        if {[$term isOutputSignal]} {
          set clock_term [[$term getInst] findITerm CLK]
        }
      }
      for {set step 0} {$step < $steps} {incr step} {
        rsq_add_stage [list $clock_term] clock_link_pad_[incr padding]
        incr changes
      }
      continue
    }

    # find the loads that hang on the line and their row
    if {$kind eq "row"} {
      set row $name
      set loads [rsq_row_roots $row]
    } else {
      set loads [list [[$block findInst $name] findITerm CLK]]
      set row ""
      dict for {row_name line} $::rsq_clock_lines {
        if {[rsq_line_position $row_name [lindex $loads 0]] >= 0} {
          set row $row_name
        }
      }
      if {$row eq ""} continue
    }
    set position [rsq_line_position $row [lindex $loads 0]]
    set wanted [expr {max(0, $position + $steps)}]

    # grow the line where the group needs more delay than it gives
    # A new stage is a branch off the end that carries only this group, so
    # the loads already on the line keep their delay.
    while {$wanted > [llength [dict get $::rsq_clock_lines $row]] - 1} {
      set end [lindex [dict get $::rsq_clock_lines $row] end]
      if {[rsq_line_position $row [lindex $loads 0]] != [llength [dict get $::rsq_clock_lines $row]] - 1} {
        rsq_move_loads $loads $end
      }
      set net [rsq_add_stage $loads clock_row${row}_pad_[incr padding]]
      dict lappend ::rsq_clock_lines $row [$net getName]
      incr changes
    }
    if {[rsq_line_position $row [lindex $loads 0]] != $wanted} {
      rsq_move_loads $loads [lindex [dict get $::rsq_clock_lines $row] $wanted]
      incr changes
    }
  }
  puts [format "cts_post: pass %d: stage %.1f ps slow, %.1f ps fast, target %.1f ps slow, %.1f ps fast, %d changes" \
    $pass $stage_slow $stage_fast $target_slow $target_fast $changes]
  if {!$changes} break

  # The resizer keeps the parasitics of the edited nets up to date, and a
  # full estimate here stops with EST-0104.
  report_worst_slack -max
}
rsq_report_groups "arrivals after balancing"

# Repair setup and hold against the built tree, then legalise the new cells.
repair_timing_helper -max_buffer_percent 40
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
