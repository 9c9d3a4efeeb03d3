# Clock balance across the levels and timing repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep the database with the built tree, ahead of the balance
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb

# read the constraints again against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max

source $::env(TOP_CLOCK_UTIL)
rsq_read_insertion $::env(LINK_VIEWS)
puts "cts_post: partition insertion [dict get $::rsq_insertion slow] ps late at slow, [dict get $::rsq_insertion fast] ps early at fast"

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
# Useful skew: move the groups of ::rsq_lag_stages (clock_util.tcl) further
# down their line once balanced.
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
