# Useful-skew ECO on the routed spine
#
# After the timing rounds a few setup misses can remain on paths that the
# repair cannot shorten. In the release run R2 three endpoints of the NoC
# output registers behind u_noc_out/g_out[1] missed by 11.4 ps at SS, from
# noc_rdy through nine buffers across the queue, in the second round both
# before and after its repair. Their clock gate's tap stood one stage
# earlier on the queue's delay line than those of the other output groups.
#
# This stage times the routed spine on sign-off's extraction, as the clock
# ECO does, and moves the tap of each clock group that captures a setup miss
# later along its branch's delay line, by the fewest whole stages that cover
# the miss and the setup margin, or by as many of them as these conditions
# allow:
#   - the paths that start at the group's registers keep the setup margin
#     after the move at SS;
#   - the hold slack into the group's registers, less the move at FF, stays
#     above -TOP_SKEW_ECO_HOLD_FLOOR ps, so that the timing round after this
#     stage mends it with a few delay cells;
#   - the tap stays on its line;
#   - a group that holds port registers stays inside the port register
#     window (5% of the period around the mean clock arrival of the top's
#     registers, which sign-off holds port registers to) less
#     TOP_SKEW_ECO_WINDOW_MARGIN ps, at the slow and the fast corner. In the
#     release run R2 this stage moved u_noc_out/g_out[1] a stage later and
#     put it 69.5 ps after the mean at SS, against 44.5 ps.
#   - the group's latest register stays no later, at the slow corner, than
#     the latest core clock sink of both levels before the move: the top's
#     flops, and each partition's clock pin plus the latest arrival inside
#     it that its slow view's log gives. The core clock may spread over
#     100 ps across both levels (flat timing's held figure), and this stage
#     cannot see the partitions' earliest late arrivals, so it never widens
#     the range at its late end. In the release run R4 this stage moved
#     g_spine_stage[0].u_stage_gate one stage (26.8 ps at SS) for a miss of
#     1.3 ps, and flat timing then read its registers 117.7 ps after the
#     earliest register file clock pin of u_link5 at SS. The third round
#     that followed took a miss of 3.9 ps to +11.9 ps.
# Only the taps' input pins move, as in the clock ECO; the timing round that
# follows repairs hold and setup on the new arrivals.
#
# After the moves this stage also repairs clock pin slew
# (flow/rsq_top/clock_slew.tcl): each register clock pin over
# TOP_CLOCK_SLEW_LIMIT ps at the slow corner, measured on sign-off's
# extraction before any edit, gets a TOP_CLOCK_SLEW_CELL in front of it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RSQ_ROOT)/flow/common/eco_util.tcl
source $::env(TOP_CLOCK_UTIL)
source $::env(RSQ_ROOT)/flow/rsq_top/clock_slew.tcl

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
set slew_pins [rsq_clock_slew_pins $::env(TOP_CLOCK_SLEW_LIMIT)]

rsq_read_insertion $::env(LINK_VIEWS)
rsq_recover_lines

set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set hold_floor $::env(TOP_SKEW_ECO_HOLD_FLOOR)
set window_margin $::env(TOP_SKEW_ECO_WINDOW_MARGIN)

# one delay stage of a branch's line at each corner
proc skew_stage {branch} {
  set stages [llength [get_cells clock_${branch}_delay_*]]
  set first [get_pins clock_${branch}_delay_1/A]
  set last [get_pins clock_${branch}_delay_$stages/Y]
  return [list \
    [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / $stages}] \
    [expr {([get_property $last arrival_min_rise] - [get_property $first arrival_min_rise]) / $stages}]]
}

# The least slack among the given pins, in ps, as get_property gives it.
proc skew_worst {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  return $worst
}

# Each register clock pin's group, by its name without the escapes that
# the database's names carry and the timer's do not.
proc skew_plain {name} {
  return [string map {\\ ""} $name]
}
set groups [rsq_clock_groups]
set group_of {}
set index 0
foreach group $groups {
  foreach pin [lindex $group 2] {
    dict set group_of [skew_plain $pin] $index
  }
  incr index
}

# The port register window, as sign-off takes it: the registers of the top
# (flops, not clock gates or partitions) on a path from or to a port, each
# within 5% of the period of the mean arrival of all of them. The test
# controls and scan ports, which the flow leaves free, reach every flop and
# count as no port here; sign-off holds them constant. The flow's arrivals
# carry the 5% derates, late at the slow corner and early at the fast one,
# so their offsets from the mean are scaled back by them.
set core_period [expr {[get_property [get_clocks core_clk] period]}]
set window [expr {0.05 * $core_period}]
set flops {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    lappend flops $pin
  }
}
set sum_slow 0.0
set sum_fast 0.0
foreach pin $flops {
  set sum_slow [expr {$sum_slow + [get_property $pin arrival_max_rise]}]
  set sum_fast [expr {$sum_fast + [get_property $pin arrival_min_rise]}]
}
set mean_slow [expr {$sum_slow / [llength $flops]}]
set mean_fast [expr {$sum_fast / [llength $flops]}]
proc skew_free_port {port} {
  set name [get_full_name $port]
  foreach pattern {scan_en test_mode core_clk hclk scan_in* scan_out*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set port_inputs [lsearch -all -inline -not [lmap port [all_inputs] {expr {[skew_free_port $port] ? "" : $port}}] ""]
set port_outputs [lsearch -all -inline -not [lmap port [all_outputs] {expr {[skew_free_port $port] ? "" : $port}}] ""]
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set end [$path pin]
  if {[$end is_top_level_port]} continue
  dict set port_registers [skew_plain [get_full_name [$end instance]]] 1
}
foreach path [find_timing_paths -to $port_outputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[$start is_top_level_port]} continue
  dict set port_registers [skew_plain [get_full_name [$start instance]]] 1
}
puts [format "skew_eco: %d flops, mean arrival %.1f ps slow and %.1f ps fast, %d port registers, window %.1f ps less %.1f ps" \
  [llength $flops] $mean_slow $mean_fast [dict size $port_registers] $window $window_margin]

# The latest core clock arrival of both levels at the slow corner: the top's
# flops, and each partition's clock pin plus the latest late arrival of its
# flops and register files in its slow view's log.
proc skew_view_latest {views} {
  set log $views/slow.log
  if {![file exists $log]} {
    error "skew_eco: no partition view log $log"
  }
  set channel [open $log]
  set latest ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^clock insertion core_clk slow: [0-9]+ (flops|register file clock pins), earliest [0-9.]+ ps, mean [0-9.]+ ps, latest ([0-9.]+) ps} \
           $line -> kind value]} {
      set latest [expr {$latest eq "" ? $value : max($latest, $value)}]
    }
  }
  close $channel
  if {$latest eq ""} {
    error "skew_eco: no latest clock insertion at the slow corner in $log"
  }
  return $latest
}
set view_latest [skew_view_latest $::env(LINK_VIEWS)]
set latest_sink ""
set latest_name ""
foreach pin $flops {
  set arrival [get_property $pin arrival_max_rise]
  if {$latest_sink eq "" || $arrival > $latest_sink} {
    set latest_sink $arrival
    set latest_name [get_full_name $pin]
  }
}
foreach group $groups {
  lassign $group kind name pins
  if {$kind ne "partition"} continue
  foreach pin $pins {
    set arrival [expr {[get_property [get_pins $pin] arrival_max_rise] + $view_latest}]
    if {$arrival > $latest_sink} {
      set latest_sink $arrival
      set latest_name "$name (its latest sink)"
    }
  }
}
puts [format "skew_eco: latest core clock sink of both levels %.1f ps at the slow corner, %s; the partition's latest is %.1f ps after its pin" \
  $latest_sink $latest_name $view_latest]

# setup misses, each by its capturing register's group
set misses {}
set endpoints 0
set grouped 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [$path pin]
  set inst [skew_plain [get_full_name [$endpoint instance]]]
  set slack [sta::time_sta_ui [$path slack]]
  incr endpoints
  foreach clock_pin [list $inst/CLK $inst/clk] {
    if {[dict exists $group_of $clock_pin]} {
      incr grouped
      set group [dict get $group_of $clock_pin]
      if {![dict exists $misses $group] || $slack < [dict get $misses $group]} {
        dict set misses $group $slack
      }
    }
  }
}
puts "skew_eco: $endpoints setup misses, $grouped of them captured by [dict size $misses] clock groups"

set block [ord::get_db_block]
set before [eco_note_insts $block]
set before_nets [eco_note_nets $block]
set moves {}
dict for {index worst_miss} $misses {
  lassign [lindex $groups $index] kind name pins branch load
  if {$kind eq "partition"} {
    puts [format "skew_eco: %-9s %-42s miss %6.1f ps: a partition's clock is not moved here" $kind $name $worst_miss]
    continue
  }
  lassign [skew_stage $branch] stage_slow stage_fast
  set registers [lmap pin $pins {file dirname $pin}]
  set outputs {}
  set inputs {}
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == output"] {
      lappend outputs $pin
    }
    foreach pin [get_pins -of_objects [get_cells $register] -filter "direction == input"] {
      if {[lsearch -exact {CLK clk} [file tail [get_full_name $pin]]] < 0} {
        lappend inputs $pin
      }
    }
  }
  set launch [skew_worst $outputs slack_max]
  set hold [skew_worst $inputs slack_min]
  # the group's latest port register after the move, from the mean
  set group_latest [lindex [rsq_arrival_range $pins 1] 1]
  set latest_slow ""
  set latest_fast ""
  foreach pin $pins {
    if {![dict exists $port_registers [skew_plain [file dirname $pin]]]} continue
    set slow [expr {([get_property [get_pins $pin] arrival_max_rise] - $mean_slow) / 1.05}]
    set fast [expr {([get_property [get_pins $pin] arrival_min_rise] - $mean_fast) / 0.95}]
    set latest_slow [expr {$latest_slow eq "" ? $slow : max($latest_slow, $slow)}]
    set latest_fast [expr {$latest_fast eq "" ? $fast : max($latest_fast, $fast)}]
  }
  set wanted_steps [expr {int(ceil(($setup_margin - $worst_miss) / $stage_slow))}]
  set position [rsq_line_position $branch $load]
  set end [expr {[llength [dict get $::rsq_clock_lines $branch]] - 1}]
  # Take the most stages, up to those wanted, that every condition allows,
  # since part of the move still shortens the miss.
  set steps 0
  set verdict ""
  if {$position < 0} {
    set verdict "stays: its tap is not on its branch's line"
  }
  for {set try $wanted_steps} {$verdict eq "" && $try > 0} {incr try -1} {
    set reason ""
    if {$position + $try > $end} {
      set reason "the line ends at stage $end"
    } elseif {$launch ne "" && $launch - $try * $stage_slow < $setup_margin} {
      set reason [format "its own paths would keep %.1f ps" [expr {$launch - $try * $stage_slow}]]
    } elseif {$hold ne "" && $hold - $try * $stage_fast < -$hold_floor} {
      set reason [format "hold into it would read %.1f ps" [expr {$hold - $try * $stage_fast}]]
    } elseif {$group_latest + $try * $stage_slow > $latest_sink} {
      set reason [format "its latest register would stand %.1f ps after the latest core clock sink before the move, at slow" \
        [expr {$group_latest + $try * $stage_slow - $latest_sink}]]
    } elseif {$latest_slow ne ""
              && max($latest_slow + $try * $stage_slow / 1.05, $latest_fast + $try * $stage_fast / 0.95)
                 > $window - $window_margin} {
      set reason [format "its port registers would stand %.1f ps after the mean at slow, %.1f ps at fast" \
        [expr {$latest_slow + $try * $stage_slow / 1.05}] [expr {$latest_fast + $try * $stage_fast / 0.95}]]
    }
    if {$try == $wanted_steps} {
      set first_reason $reason
    }
    if {$reason eq ""} {
      set steps $try
      set verdict [expr {$steps < $wanted_steps
        ? "moves $steps of $wanted_steps stages: at $wanted_steps $first_reason" : "moves"}]
    } elseif {$try == 1} {
      set verdict "stays: $reason"
    }
  }
  set wanted [expr {$position + $steps}]
  if {$steps > 0} {
    lappend moves [list $branch $load $wanted]
  }
  puts [format "skew_eco: %-9s %-42s miss %6.1f ps, launch %s ps, hold %s ps: stage %d to %d, %s" \
    $kind $name $worst_miss [expr {$launch eq "" ? "-" : [format %.1f $launch]}] \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $position $wanted $verdict]
}
if {[info exists ::env(TOP_CLOCK_ECO_PLAN)] && $::env(TOP_CLOCK_ECO_PLAN)} {
  puts "skew_eco: plan only, [llength $moves] taps would move, [dict size $slew_pins] clock nets would get a buffer for slew"
  exit
}
foreach move $moves {
  lassign $move branch load placed
  rsq_move_loads [list $load] [lindex [dict get $::rsq_clock_lines $branch] $placed]
}
puts "skew_eco: [llength $moves] taps moved"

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
  error "skew_eco: $changed cells are new, moved or resized where only tap pins were to move"
}

# clock pin slew, then legalise the new buffers with every other cell locked
set slew_buffers [rsq_repair_clock_slew $slew_pins $::env(TOP_CLOCK_SLEW_CELL)]
puts "skew_eco: $slew_buffers buffers for clock pin slew"
if {$slew_buffers} {
  eco_legalise $block $before
  estimate_parasitics -placement
  foreach name [concat {*}[dict values $slew_pins]] {
    puts [format "skew_eco: slew %.1f ps at %s on the placement estimate" \
      [get_property [get_pins $name] slew_max] $name]
  }
}

if {![llength $moves] && !$slew_buffers} {
  global_route -end_incremental
  file copy -force $::env(RESULTS_DIR)/6_eco_base.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_eco_base_drc.rpt $::env(REPORTS_DIR)/eco_route_drc.rpt
  puts "skew_eco: nothing to move or repair, the base database is the result"
  exit
}

# route the line nets whose loads changed, and the nets of the new buffers
eco_route $block [eco_changed_nets $block $before_nets $before] $::env(RESULTS_DIR)/6_eco_base_drc.rpt

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
