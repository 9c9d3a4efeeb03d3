# Flat timing across both levels

source [file join [file dirname [info script]] flat_load.tcl]

set min_slack [flat_env FLAT_MIN_SLACK 0]
set path_count [flat_env FLAT_PATHS 5]
set unannotated_limit [flat_env FLAT_UNANNOTATED_LIMIT 0]
set spef_warning_limit [flat_env FLAT_SPEF_WARNING_LIMIT 0]
set timing_failures {}

# Paths between core_clk and hclk are bounded by set_max_delay, so the
# warning that the two clocks share no period says nothing.
suppress_msg 1010

proc level_of {name} {
  set instance [lindex [split $name /] 0]
  if {$instance in $::flat_links} {
    return $instance
  }
  return top
}

proc path_line {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "%9.2f  %s (%s) -> %s (%s)" [get_property $path_end slack] \
    $start [level_of $start] $end [level_of $end]]
}

# Judge the parasitics
if {$flat_no_top_spef} {
  lappend timing_failures "no top parasitics (development run)"
}
if {$spef_warnings > $spef_warning_limit} {
  lappend timing_failures "$spef_warnings read_spef warnings, limit $spef_warning_limit"
}
if {$unannotated_count > $unannotated_limit} {
  lappend timing_failures "$unannotated_count loaded nets without full parasitics, limit $unannotated_limit"
}

# Check that every register sees its clock edge
set untimed 0
set clocked {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers $option [all_clocks] -clock_pins] {
    dict set clocked [get_full_name $pin] $edge
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr untimed
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    incr untimed
  }
}
puts "flat_timing: [dict size $clocked] register clock pins, $untimed without their clock edge"
if {$untimed > 0} {
  lappend timing_failures "$untimed register clock pins see no clock edge, so their paths are untimed"
}

# Gather the partition pins
# A path through one of them has its startpoint and endpoint in different
# levels, or in two partitions.
set boundary_pins {}
foreach instance $flat_links {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin lib_pin_name] ne "core_clk"} {
      lappend boundary_pins $pin
    }
  }
}
puts "flat_timing: [llength $boundary_pins] partition pins mark the boundary"

# The partition's pin groups, as its port budgets name them. Every pin but
# the clock belongs to one group, or is a test control that both modes hold
# by case analysis; any other pin stops the run.
set pin_groups {
  link_in {lnk_vld lnk_sof lnk_data[*]}
  credit {lnk_crd[*]}
  reset {rst_n}
  config {cfg_en cfg_pool[*] rel}
  window {head_vld[*] head_seq[*] head_bad[*] head_held}
  head {head_data[*] head_stat[*]}
  events {evt_*}
  scan_in {scan_in}
  scan_out {scan_out}
}
set held_controls {scan_en test_mode}
set grouped {}
foreach {group patterns} $pin_groups {
  foreach pin [get_pins -quiet [lmap pattern $patterns {string cat [lindex $flat_links 0]/ $pattern}]] {
    dict set grouped [get_property $pin lib_pin_name] $group
  }
}
foreach pin [get_pins [lindex $flat_links 0]/*] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "core_clk" || $name in $held_controls || [dict exists $grouped $name]} {
    continue
  }
  lappend timing_failures "partition pin $name is in no pin group"
}

# Report setup and hold
set report_dir $flat_out
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    lappend timing_failures "no $check path is timed"
    puts "flat_timing: $check: no timed path"
    continue
  }
  set tns [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]

  # count the endpoints under the limit
  set under [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {$min_slack - 0.001}]]
  set under_count [llength $under]
  puts [format "flat_timing: %s: worst %.2f ps, TNS %.2f ps, %d endpoints under %s ps (%d violations)" \
    $check $worst $tns $under_count $min_slack $violations]
  if {$under_count > 0} {
    lappend timing_failures "$check: $under_count endpoints under $min_slack ps, worst [format %.2f $worst] ps"
  }

  # list the worst paths
  set worst_paths [lrange [find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
  puts "flat_timing: $check: worst paths (slack ps, startpoint -> endpoint)"
  foreach path_end $worst_paths {
    puts "flat_timing:   [path_line $path_end]"
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 2 > [file join $report_dir $check.rpt]

  # split the worst endpoints by level
  set inside {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set start [level_of [get_full_name [get_property $path_end startpoint]]]
    set end [level_of [get_full_name [get_property $path_end endpoint]]]
    if {$start ne $end} {
      continue
    }
    set where [expr {$end eq "top" ? "the top" : "one partition"}]
    if {![dict exists $inside $where]} {
      dict set inside $where [get_property $path_end slack]
      dict set inside "$where path" [path_line $path_end]
    }
  }
  foreach where {"the top" "one partition"} {
    if {[dict exists $inside $where]} {
      puts "flat_timing: $check: worst within $where: [string trim [dict get $inside "$where path"]]"
    } else {
      puts "flat_timing: $check: no path within $where among the worst 2000 endpoints of each group"
    }
  }

  # list the worst paths across the boundary
  set crossing [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$min_slack - 0.001}]]
  set crossing_under 0
  foreach path_end $crossing {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[level_of $start] ne [level_of $end]} {
      incr crossing_under
    }
  }
  set crossing_worst [find_timing_paths -path_delay $side -through $boundary_pins \
    -group_path_count [expr {4 * $path_count}] -endpoint_path_count 1 -sort_by_slack]
  set shown 0
  set boundary_worst ""
  puts "flat_timing: $check: worst paths across the boundary"
  foreach path_end $crossing_worst {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[level_of $start] eq [level_of $end]} {
      continue
    }
    if {$boundary_worst eq ""} {
      set boundary_worst [get_property $path_end slack]
    }
    if {$shown < $path_count} {
      puts "flat_timing:   [path_line $path_end]"
      incr shown
    }
  }
  if {$boundary_worst eq ""} {
    lappend timing_failures "$check: no timed path crosses the boundary"
    set boundary_worst NA
  } else {
    set boundary_worst [format %.2f $boundary_worst]
  }
  puts "flat_timing: $check: $crossing_under boundary endpoints under $min_slack ps"
  report_checks -path_delay $side -through $boundary_pins -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pin} -digits 2 > [file join $report_dir boundary_$check.rpt]

  # worst path through each pin group of each partition, for the budget
  # table of the partition's abstract: every row and both orientations
  foreach instance $flat_links {
    foreach {group patterns} $pin_groups {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
      set figure "NA - -"
      if {[llength $pins] > 0} {
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] > 0} {
          set path_end [lindex $paths 0]
          set figure [format "%.2f %s %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {[lindex $figure 0] eq "NA"} {
        lappend timing_failures "$check: no timed path through the $group pins of $instance"
      }
      puts "flat_timing: GROUP $flat_mode $flat_corner $check $instance $group $figure"
    }
  }

  puts "flat_timing: $check reported ([flat_elapsed])"
  puts [format "flat_timing: RESULT %s %s %s worst %.2f tns %.2f under %d boundary_worst %s boundary_under %d" \
    $flat_mode $flat_corner $check $worst $tns $under_count $boundary_worst $crossing_under]
}

# Report the clock pin slew of each clock at this corner
# Sign-off holds it to 60 ps at TT, which this session does not load.
if {$flat_mode eq "func"} {
  set worst_slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {![dict exists $worst_slews $name] || $slew > [lindex [dict get $worst_slews $name] 0]} {
        dict set worst_slews $name [list $slew [get_full_name $pin]]
      }
    }
  }
  dict for {name worst} $worst_slews {
    puts [format "flat_timing: CLOCK_SLEW %s %s %.1f ps at %s" $name $flat_corner {*}$worst]
  }
}

# Check the reset's promised minimum at each partition
# The top promises each partition that rst_n arrives at least 80 ps after the
# mean clock arrival at its registers, so that the partition puts no delay
# cells on it. The arrival is read at the top's driver of the pin, which is
# never later than the pin.
if {$flat_mode eq "func" && $flat_corner eq "FF"} {
  set reset_promise 80.0
  set clock_sums {}
  foreach pin [all_registers -clock_pins] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    if {$instance ni $flat_links} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} continue
    dict lappend clock_sums $instance [expr {($early + $late) / 2.0}]
  }
  foreach instance $flat_links {
    set arrivals [expr {[dict exists $clock_sums $instance] ? [dict get $clock_sums $instance] : {}}]
    set count [llength $arrivals]
    set sum [expr {$count ? [tcl::mathop::+ {*}$arrivals] : 0.0}]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $instance/rst_n]]] {
      if {[lindex [split [get_full_name $pin] /] 0] ni $flat_links && [get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
    if {$count == 0 || [llength $drivers] != 1} {
      lappend timing_failures "reset: cannot read rst_n or the clock arrivals of $instance"
      continue
    }
    set mean [expr {$sum / $count}]
    set arrival [expr {min([get_property $drivers arrival_min_rise], [get_property $drivers arrival_min_fall])}]
    set margin [expr {$arrival - $mean}]
    puts [format "flat_timing: RESET %s rst_n %.1f ps after the mean clock arrival %.1f ps of %d registers (promised %.0f)" \
      $instance $margin $mean $count $reset_promise]
    if {$margin < $reset_promise} {
      lappend timing_failures [format "reset: rst_n reaches %s %.1f ps after its mean clock arrival, under %.0f" \
        $instance $margin $reset_promise]
    }
  }
}

# Measure the clock skew in the same session
set skew_failures {}
if {[flat_env FLAT_SKEW 0] eq "1"} {
  set skew_in_session 1
  source [file join [file dirname [info script]] clock_skew.tcl]
}

if {[llength $timing_failures] > 0} {
  foreach failure $timing_failures {
    puts "flat_timing: FAIL $failure"
  }
  puts "flat_timing: FAIL ($flat_mode $flat_corner)"
} else {
  puts "flat_timing: PASS ($flat_mode $flat_corner)"
}
if {[llength $timing_failures] > 0 || [llength $skew_failures] > 0} {
  exit 1
}
exit 0
