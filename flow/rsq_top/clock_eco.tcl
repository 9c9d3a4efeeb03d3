# Clock balance ECO on the routed spine
#
# The tree step balances the spine's clock groups to the partitions on
# placement estimates. Routed and extracted, the groups came out 0 to 70 ps
# earlier than those estimates, each by its own amount: in run T9 the NoC
# queue's entry registers stood 58 ps before the partitions' mean at SS and
# the error counters 40 ps, and the core clock's registers spread over
# 136 ps against the specified 100. This stage times the routed spine on
# sign-off's extraction and moves each group's tap along its branch's delay
# line by whole stages, as the tree step does, to the same target: the
# latest partition's mean at the slow corner, with the fast corner's error
# weighed alike. The lagged groups stand their lag after it. Only the taps'
# input pins move; no cell is added or moved, and the line nets whose loads
# changed are routed again. The timing ECO rounds that follow repair the
# data paths on the new arrivals.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RSQ_ROOT)/flow/common/eco_util.tcl
source $::env(TOP_CLOCK_UTIL)

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
# Route every net globally first, as the timing ECO does (eco.tcl).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
eco_read_parasitics $::env(TOP_ECO_SPEF_DIR)
source $::env(TOP_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

rsq_read_insertion $::env(LINK_VIEWS)
rsq_recover_lines
dict for {branch line} $::rsq_clock_lines {
  puts "clock_eco: $branch line of [expr {[llength $line] - 1}] stages"
}
rsq_report_groups "routed arrivals on sign-off's extraction"

# one delay stage at each corner, on the merge's line
set stages [llength [get_cells clock_merge_delay_*]]
set first [get_pins clock_merge_delay_1/A]
set last [get_pins clock_merge_delay_$stages/Y]
set stage_slow [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $stages}]
set stage_fast [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $stages}]

set groups [rsq_clock_groups]
set target_slow 0.0
set target_fast 0.0
foreach group $groups {
  if {[lindex $group 0] eq "partition" && [rsq_group_arrival $group 1] > $target_slow} {
    set target_slow [rsq_group_arrival $group 1]
    set target_fast [rsq_group_arrival $group 0]
  }
}
puts [format "clock_eco: stage %.1f ps slow, %.1f ps fast; target %.1f ps slow, %.1f ps fast" \
  $stage_slow $stage_fast $target_slow $target_fast]

# Work out every move from the same reading, then make them. A group that
# wants to go past the end of its line stops at the end, and one that wants
# to go above the line's start stops at its start.
set block [ord::get_db_block]
set before [eco_note_insts $block]
set before_nets [eco_note_nets $block]
set moves {}
foreach group $groups {
  lassign $group kind name pins branch load
  if {$kind eq "partition"} continue
  set lag 0
  foreach {pattern stages_late} $::rsq_lag_stages {
    if {$kind eq "gate" && [string match $pattern $name]} {
      set lag $stages_late
    }
  }
  set short_slow [expr {$target_slow - [rsq_group_arrival $group 1]}]
  set short_fast [expr {$target_fast - [rsq_group_arrival $group 0]}]
  set position [rsq_line_position $branch $load]
  set end [expr {[llength [dict get $::rsq_clock_lines $branch]] - 1}]
  set steps [rsq_best_steps $short_slow $short_fast $stage_slow $stage_fast [expr {-$position}]]
  set wanted [expr {$position + $steps + $lag}]
  set placed [expr {max(0, min($end, $wanted))}]
  puts [format "clock_eco: %-9s %-42s short %6.1f ps slow, %6.1f ps fast: stage %d to %d%s" \
    $kind $name $short_slow $short_fast $position $placed \
    [expr {$placed != $wanted ? " (wanted $wanted)" : ""}]]
  if {$placed != $position} {
    lappend moves [list $branch $load $placed]
  }
}
if {[info exists ::env(TOP_CLOCK_ECO_PLAN)] && $::env(TOP_CLOCK_ECO_PLAN)} {
  puts "clock_eco: plan only, [llength $moves] taps would move"
  exit
}
foreach move $moves {
  lassign $move branch load placed
  rsq_move_loads [list $load] [lindex [dict get $::rsq_clock_lines $branch] $placed]
}
puts "clock_eco: [llength $moves] taps moved"

# Only the taps' connections may differ: no cell is new, moved or resized.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 3] ne [lrange [eco_signature $inst] 0 3]} {
    incr changed
  }
}
if {$changed} {
  error "clock_eco: $changed cells are new, moved or resized where only tap pins were to move"
}
if {![llength $moves]} {
  global_route -end_incremental
  file copy -force $::env(RESULTS_DIR)/6_eco_base.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_eco_base_drc.rpt $::env(REPORTS_DIR)/eco_route_drc.rpt
  puts "clock_eco: nothing to move, the base database is the result"
  exit
}

# route the line nets whose loads changed
eco_route $block [eco_changed_nets $block $before_nets $before] $::env(RESULTS_DIR)/6_eco_base_drc.rpt

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
