# Clock balance procedures of the spine, shared by the tree step and the
# clock ECO on the routed database

# read the partition's insertion delay at each corner from its view logs
# The late mean at the slow corner and the early mean at the fast corner
# carry the derates, as the top's own arrivals read here do.
proc rsq_read_insertion {views} {
  set ::rsq_insertion {}
  foreach {corner kind} {slow late fast early} {
    set log $views/$corner.log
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
      error "clock: no $kind clock insertion of the partition at the $corner corner in $log"
    }
    dict set ::rsq_insertion $corner $value
  }
}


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
  puts "clock: $title"
  foreach group [rsq_clock_groups] {
    lassign $group kind name pins
    puts [format "clock:   %-9s %-42s %5d sinks  slow %6.1f ps  fast %6.1f ps" $kind $name [llength $pins] \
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
set ::rsq_delay_cell BUFx4_ASAP7_75t_L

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

# Rebuild each branch's delay line and the taps on it from the database:
# the line is the feed net ahead of clock_BRANCH_delay_1 and the output of
# each delay and padding stage after it, and a group's tap is
# clock_BRANCH_tap (the branch's own registers) or clock_BRANCH_gate_tap_N
# (the registers behind the clock gate that it drives).
proc rsq_recover_lines {} {
  set block [ord::get_db_block]
  set ::rsq_clock_lines {}
  set ::rsq_clock_taps {}
  foreach branch {merge queue spine} {
    set first [$block findInst clock_${branch}_delay_1]
    if {$first eq "NULL"} {
      error "clock: no delay line on the $branch branch"
    }
    set net [[$first findITerm A] getNet]
    set line [list [$net getName]]
    while {1} {
      set next ""
      foreach term [$net getITerms] {
        set name [[$term getInst] getName]
        if {[$term isInputSignal] && ([string match clock_${branch}_delay_* $name]
            || [string match clock_${branch}_pad_* $name])} {
          set next [[[$term getInst] findITerm Y] getNet]
        }
      }
      if {$next eq "" || $next eq "NULL"} break
      set net $next
      lappend line [$net getName]
    }
    dict set ::rsq_clock_lines $branch $line
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {$name eq "clock_${branch}_tap"} {
        dict set ::rsq_clock_taps $name [list branch $branch $branch]
      } elseif {[string match clock_${branch}_gate_tap_* $name]} {
        # the gate, through any buffer that the repair put after the tap
        set gate ""
        set pending [list [[$inst findITerm Y] getNet]]
        while {[llength $pending]} {
          set pending [lassign $pending net]
          foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[string match ICG* $master]} {
              set gate [[$term getInst] getName]
            } elseif {[string match BUF* $master]} {
              lappend pending [[[$term getInst] findITerm Y] getNet]
            }
          }
        }
        if {$gate eq ""} {
          error "clock: $name drives no clock gate"
        }
        dict set ::rsq_clock_taps $name [list gate $gate $branch]
      }
    }
  }
}

# Useful skew: once balanced, the groups named here stand further down their
# line by whole stages. The spine stage registers capture the head AND-OR
# chain, which crosses the four rows and missed setup by up to 42.4 ps (run
# R1, 193 endpoints), while their own paths keep 426 ps of setup slack at SS
# and hold into them 7.7 ps at FF (R1's routed database). Two stages moved
# their clock 65.7 ps later at the slow corner (run T8), which put the
# latest register 112.7 ps after the earliest against the specified skew of
# 100 ps across both levels, since the partitions' own registers already
# spread over 53 ps. One stage leaves the rest to the timing ECO, which took
# the chain from -55.5 ps to an estimated +10.2 ps with 240 cells (run T9).
#
# The NoC output registers stand at the aim, as the plan's rule for the NoC
# outputs asks (no later than the mean). From run T9 to the release run R2
# they stood one stage late for noc_rdy's setup, which put them 40 to 69 ps
# after the top's mean at SS, over the 44.5 ps port register window (R2).
# They are now placed beside their pins before global placement
# (noc_place.tcl), which shortens noc_rdy's route to them instead.
set ::rsq_lag_stages {g_spine_stage*.u_stage_gate* 1}

