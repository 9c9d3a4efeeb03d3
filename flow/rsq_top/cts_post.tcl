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
# The late mean at the slow corner and the early mean at the fast corner
# carry the derates, as the top's own arrivals read here do.
set ::rsq_insertion {}
foreach {corner kind} {slow late fast early} {
  set log $::env(LINK_VIEWS)/$corner.log
  set value ""
  if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp "^clock insertion core_clk $corner: \[0-9\]+ flops, .* $kind mean (\[0-9.\]+) ps" $line -> mean]} {
        set value $mean
      }
    }
    close $channel
  }
  if {$value eq ""} {
    error "cts_post: no $kind clock insertion of the partition at the $corner corner in $log"
  }
  dict set ::rsq_insertion $corner $value
}
puts "cts_post: partition insertion [dict get $::rsq_insertion slow] ps late at slow, [dict get $::rsq_insertion fast] ps early at fast"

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

# Return the earliest and latest arrival of the pins, late (slow) or early (fast).
proc rsq_arrival_range {pins late} {
  set property [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]
  set low ""
  set high ""
  foreach pin $pins {
    set value [get_property [get_pins $pin] $property]
    set low [expr {$low eq "" ? $value : min($low, $value)}]
    set high [expr {$high eq "" ? $value : max($high, $value)}]
  }
  return [list $low $high]
}

# Collect the groups that are balanced: each branch's directly clocked
# registers and the registers behind each of its clock gates, each on its
# tap buffer, and each partition, whose registers stand its insertion delay
# after its clock pin. A group is its kind, name, register clock pins,
# branch and the tap's input, which moves along the branch's line.
proc rsq_clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  dict for {tap entry} $::rsq_clock_taps {
    lassign $entry kind name branch
    set tap_inst [$block findInst $tap]
    if {$kind eq "branch"} {
      set pins [rsq_clock_leaves [[$tap_inst findITerm Y] getNet]]
    } else {
      set pins [rsq_clock_leaves [[[$block findInst $name] findITerm GCLK] getNet]]
    }
    lappend groups [list $kind $name $pins $branch [$tap_inst findITerm A]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || ![$term isInputSignal]} continue
      foreach driver [[$term getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          lappend groups [list partition [$inst getName] [list [$inst getName]/[[$term getMTerm] getName]] \
            "" [[$driver getInst] findITerm CLK]]
        }
      }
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

# Return the whole number of stages, at least the lowest given, that leaves
# the smaller of the larger corner errors for the slow and fast shortfalls.
# A move must gain more than a fifth of a stage, so that the balance settles.
proc rsq_best_steps {short_slow short_fast stage_slow stage_fast lowest} {
  set best 0
  set best_error [expr {max(abs($short_slow), abs($short_fast))}]
  set threshold [expr {0.2 * $stage_slow}]
  for {set steps $lowest} {$steps <= 40} {incr steps} {
    set error [expr {max(abs($short_slow - $steps * $stage_slow), abs($short_fast - $steps * $stage_fast))}]
    if {$error < $best_error - ($best == 0 ? $threshold : 0)} {
      set best $steps
      set best_error $error
    }
  }
  return $best
}

# Put one delay cell in front of the given load pins and return its output
# net. It stands beside the given instance, or else beside the first load.
proc rsq_add_stage {terms name {beside ""}} {
  set first [lindex $terms 0]
  set box [[expr {$beside eq "" ? [$first getInst] : $beside}] getBBox]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0 + 0.27}]]
  set pins [lmap term $terms {get_pins [[$term getInst] getName]/[[$term getMTerm] getName]}]
  # Loads moved by connect_pin leave the estimate out of step, which
  # insert_buffer refuses (EST-0104).
  estimate_parasitics -placement
  insert_buffer -buffer_cell $::rsq_delay_cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_out
  return [$first getNet]
}
set ::rsq_delay_cell $delay_cell

# Return the position on a branch's delay line of the net that a pin hangs on.
proc rsq_line_position {branch term} {
  return [lsearch -exact [dict get $::rsq_clock_lines $branch] [[$term getNet] getName]]
}

# Move load pins to another net of the delay line.
proc rsq_move_loads {terms net_name} {
  foreach term $terms {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    disconnect_pin [get_nets [[$term getNet] getName]] $pin
    connect_pin [get_nets $net_name] $pin
  }
}

# Move a group's tap input to the given position on its branch's line and
# return the number of changes. The line grows where the group needs more
# delay than it gives: a new stage is a branch off the end that carries only
# this group, so the loads already on the line keep their delay.
set padding 0
proc rsq_move_group {branch load wanted} {
  set block [ord::get_db_block]
  set loads [list $load]
  set changes 0
  while {$wanted > [llength [dict get $::rsq_clock_lines $branch]] - 1} {
    set end [lindex [dict get $::rsq_clock_lines $branch] end]
    if {[rsq_line_position $branch $load] != [llength [dict get $::rsq_clock_lines $branch]] - 1} {
      rsq_move_loads $loads $end
    }
    set end_driver ""
    foreach term [[$block findNet $end] getITerms] {
      if {[$term isOutputSignal]} {
        set end_driver [$term getInst]
      }
    }
    set net [rsq_add_stage $loads clock_${branch}_pad_[incr ::padding] $end_driver]
    dict lappend ::rsq_clock_lines $branch [$net getName]
    incr changes
  }
  if {[rsq_line_position $branch $load] != $wanted} {
    rsq_move_loads $loads [lindex [dict get $::rsq_clock_lines $branch] $wanted]
    incr changes
  }
  return $changes
}

rsq_report_groups "arrivals after the tree"

# Balance the spine's groups to the partitions. Each branch's tree and each
# of its clock gates hang on a point of the branch's delay line, which moves
# up or down the line, and the line grows at its end where a group needs
# more delay. Partitions that come early get delay cells in front of their
# root gates. The two corners grow differently, so each step count
# minimises the larger of the two corners' errors. The output queue aims at
# the mean like the rest: its output registers also capture noc_rdy, which
# missed setup by 14 ps with the queue aimed 10 ps early, while their paths
# to the NoC pins kept 100 ps.
# The output registers' gates (u_noc_out/g_out) may be aimed a number of
# delay stages after the mean, since noc_rdy reaches all 544 of them and
# missed setup at global route (run T7). Trials left it at none: aimed three
# quarters of a stage late (run T7b) the miss grew from 26 to 45 ps, because
# the constraints' reference register, the one nearest the mean, was then one
# of the late output registers; aimed two stages late (run T7e) the balance
# did not settle in ten passes.
set queue_lead 0.0
set output_lag_stages 0.0
for {set pass 1} {$pass <= 10} {incr pass} {
  set groups [rsq_clock_groups]

  # measure one delay stage at each corner on the merge's line
  set stages [llength [get_cells clock_merge_delay_*]]
  set first [get_pins clock_merge_delay_1/A]
  set last [get_pins clock_merge_delay_$stages/Y]
  set stage_slow [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $stages}]
  set stage_fast [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $stages}]

  # aim at the latest partition at the slow corner
  set target_slow 0.0
  set target_fast 0.0
  foreach group $groups {
    if {[lindex $group 0] eq "partition" && [rsq_group_arrival $group 1] > $target_slow} {
      set target_slow [rsq_group_arrival $group 1]
      set target_fast [rsq_group_arrival $group 0]
    }
  }

  set changes 0
  set worst_slow 0.0
  set worst_fast 0.0
  foreach group $groups {
    lassign $group kind name pins branch load
    set lead [expr {$branch eq "queue" ? $queue_lead : 0.0}]
    if {$kind eq "gate" && [string match "u_noc_out/g_out*" $name]} {
      set lead [expr {-$output_lag_stages * $stage_slow}]
    }
    set short_slow [expr {$target_slow - $lead - [rsq_group_arrival $group 1]}]
    set short_fast [expr {$target_fast - $lead * $stage_fast / $stage_slow - [rsq_group_arrival $group 0]}]
    set worst_slow [expr {max($worst_slow, abs($short_slow))}]
    set worst_fast [expr {max($worst_fast, abs($short_fast))}]
    if {$kind eq "partition"} {
      set steps [rsq_best_steps $short_slow $short_fast $stage_slow $stage_fast 0]
      for {set step 0} {$step < $steps} {incr step} {
        rsq_add_stage [list $load] clock_link_pad_[incr ::padding]
        incr changes
      }
      continue
    }
    set position [rsq_line_position $branch $load]
    set steps [rsq_best_steps $short_slow $short_fast $stage_slow $stage_fast [expr {-$position}]]
    if {$steps == 0} continue
    # Move at most three stages a pass, so that the line's delays are timed
    # again before a group goes further.
    set steps [expr {max(-3, min(3, $steps))}]
    incr changes [rsq_move_group $branch $load [expr {$position + $steps}]]
  }
  puts [format "cts_post: pass %d: stage %.1f ps slow, %.1f ps fast, target %.1f ps slow, %.1f ps fast, largest error %.1f ps slow, %.1f ps fast, %d changes" \
    $pass $stage_slow $stage_fast $target_slow $target_fast $worst_slow $worst_fast $changes]
  if {!$changes} break

  # Loads moved by connect_pin keep their old wire until the next estimate.
  estimate_parasitics -placement
  report_worst_slack -max
}
# Useful skew: once balanced, the groups named here are moved further down
# their line by whole stages. The spine stage registers capture the head
# AND-OR chain, which crosses the four rows and missed setup by up to
# 42.4 ps (run R1, 193 endpoints), while their own paths keep 426 ps of setup
# slack at SS and hold into them 7.7 ps at FF (R1's routed database). Two
# stages moved their clock 65.7 ps later at the slow corner and 32.2 ps at
# the fast one (run T8), and the hold repair makes up the fast corner's
# loss on the short row 1 paths.
set ::rsq_lag_stages {g_spine_stage*.u_stage_gate* 2}
foreach group [rsq_clock_groups] {
  lassign $group kind name pins branch load
  foreach {pattern lag} $::rsq_lag_stages {
    if {$kind eq "gate" && [string match $pattern $name]} {
      set position [rsq_line_position $branch $load]
      rsq_move_group $branch $load [expr {$position + $lag}]
      puts "cts_post: $name lagged $lag stages, from stage $position of the $branch line"
    }
  }
}
estimate_parasitics -placement

# remove the line stages that no longer drive anything
set removed 0
dict for {branch line} $::rsq_clock_lines {
  while {[llength $line] > 1} {
    set net [$block findNet [lindex $line end]]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads} break
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set line [lrange $line 0 end-1]
    incr removed
  }
  dict set ::rsq_clock_lines $branch $line
}
puts "cts_post: removed $removed unloaded delay stages"
estimate_parasitics -placement
rsq_report_groups "arrivals after balancing"

# report the spread of each branch's registers, the release loop's among them
foreach group [rsq_clock_groups] {
  lassign $group kind name pins
  if {$kind ne "branch"} continue
  lassign [rsq_arrival_range $pins 1] slow_low slow_high
  lassign [rsq_arrival_range $pins 0] fast_low fast_high
  puts [format "cts_post: %s branch registers: slow %.1f to %.1f ps, fast %.1f to %.1f ps" \
    $name $slow_low $slow_high $fast_low $fast_high]
}

# Read the constraints again on the balanced tree. The port budgets count
# from the register nearest the mean clock arrival, picked when they are
# read: picked before the balance, the reference stood far from the mean
# after it, and the repair saw noc_rdy's paths at -65.9 ps where a fresh
# reading gives +1.8 ps (run T8, trial T8b).
source $::env(TOP_SDC_FILE)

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
