# Core clock skew across both levels

if {![info exists flat_loaded]} {
  source [file join [file dirname [info script]] flat_load.tcl]
}
set skew_limit [flat_env SKEW_LIMIT 100]
set skew_failures {}
if {$flat_mode ne "func"} {
  lappend skew_failures "skew is measured in the functional mode, this session is $flat_mode"
}
if {$flat_no_top_spef} {
  lappend skew_failures "no top parasitics (development run)"
}

# Find the clock's edges
# A falling-edge register counts from the falling edge of the clock.
set clock [get_clocks -quiet core_clk]
if {[llength $clock] != 1} {
  puts "clock_skew: FAIL core_clk is not defined"
  exit 1
}
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

# Collect the register clock pins
# Clock gates are not sinks of the tree. The register files' clock pins are
# sinks like the flops' and are held with them, but are also listed apart.
set sinks {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers $option core_clk -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin $edge]
  }
}
set macro_pins {}
foreach macro [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
  set cell_name [get_property $macro ref_name]
  foreach pin [get_pins -of_objects $macro] {
    set port [get_lib_pins -quiet */$cell_name/[get_property $pin lib_pin_name]]
    if {[llength $port] > 0 && [get_property [lindex $port 0] is_clock]} {
      dict set macro_pins [get_full_name $pin] [list $pin rise]
      dict unset sinks [get_full_name $pin]
    }
  }
}
puts "clock_skew: [dict size $sinks] register clock pins and [dict size $macro_pins] register file clock pins on core_clk"
if {[dict size $macro_pins] == 0} {
  lappend skew_failures "no register file clock pin on core_clk"
}

# Read each pin's latency
# Late and early arrivals carry the late and early derates, so each spread
# is taken within one of them.
proc latency {pin edge side} {
  global fall_edge
  set arrival [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  if {$edge eq "fall"} {
    set arrival [expr {$arrival - $fall_edge}]
  }
  return $arrival
}

proc group_of {name} {
  set instance [lindex [split $name /] 0]
  if {$instance in $::flat_links} {
    return $instance
  }
  return top
}

set groups {}
set missing 0
foreach {set_name pins} [list flops $sinks macros $macro_pins] {
  dict for {name entry} $pins {
    lassign $entry pin edge
    set late [latency $pin $edge max]
    set early [latency $pin $edge min]
    if {$late eq "" || $early eq ""} {
      incr missing
      if {$missing <= 5} {
        puts "clock_skew:   no core_clk arrival at $name"
      }
      continue
    }
    set level [group_of $name]
    set kind [expr {$set_name eq "macros" ? "register files" : "flops"}]
    set keys [list $level $kind "both levels"]
    if {$level ne "top"} {
      lappend keys "partitions"
    }
    foreach key $keys {
      dict lappend groups $key [list $late $early $name]
    }
  }
}
if {$missing > 0} {
  lappend skew_failures "$missing clock pins have no core_clk arrival"
}

# Summarise each group
proc summary {entries} {
  set late [lsort -real -index 0 $entries]
  set early [lsort -real -index 1 $entries]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set first [lindex $late 0]
  set last [lindex $late end]
  return [dict create count [llength $entries] \
    earliest [lindex $first 0] latest [lindex $last 0] mean [expr {$sum / [llength $entries]}] \
    spread [expr {[lindex $last 0] - [lindex $first 0]}] \
    early_spread [expr {[lindex $early end 1] - [lindex $early 0 1]}] \
    earliest_pin [lindex $first 2] latest_pin [lindex $last 2] \
    early_earliest [lindex $early 0 1] early_latest [lindex $early end 1] \
    early_earliest_pin [lindex $early 0 2] early_latest_pin [lindex $early end 2]]
}

puts "clock_skew: core_clk latency at $flat_corner, late arrivals in ps (early-arrival spread in the last column)"
puts [format "clock_skew:   %-16s %6s %9s %9s %9s %9s %9s" group pins earliest latest mean spread early]
set results {}
set order [list top {*}$flat_links partitions flops "register files" "both levels"]
foreach group $order {
  if {![dict exists $groups $group]} {
    lappend skew_failures "no sink of $group has a core_clk arrival"
    continue
  }
  set figures [summary [dict get $groups $group]]
  dict set results $group $figures
  puts [format "clock_skew:   %-16s %6d %9.2f %9.2f %9.2f %9.2f %9.2f" $group [dict get $figures count] \
    [dict get $figures earliest] [dict get $figures latest] [dict get $figures mean] \
    [dict get $figures spread] [dict get $figures early_spread]]
}

# Hold the spread over every sink of both levels to the limit
# Both the late and the early arrivals are held, each within its own derate.
if {[dict exists $results "both levels"]} {
  set held [dict get $results "both levels"]
  set spread [dict get $held spread]
  set early_spread [dict get $held early_spread]
  puts [format "clock_skew: late arrivals: earliest %.2f ps at %s, latest %.2f ps at %s" \
    [dict get $held earliest] [dict get $held earliest_pin] [dict get $held latest] [dict get $held latest_pin]]
  puts [format "clock_skew: early arrivals: earliest %.2f ps at %s, latest %.2f ps at %s" \
    [dict get $held early_earliest] [dict get $held early_earliest_pin] \
    [dict get $held early_latest] [dict get $held early_latest_pin]]
  puts [format "clock_skew: held figures over all %d core_clk sinks of both levels (flops and register files) at %s: late spread %.2f ps, early spread %.2f ps, against %s ps" \
    [dict get $held count] $flat_corner $spread $early_spread $skew_limit]
  if {$spread > $skew_limit} {
    lappend skew_failures [format "late spread %.2f ps over the limit of %s ps" $spread $skew_limit]
  }
  if {$early_spread > $skew_limit} {
    lappend skew_failures [format "early spread %.2f ps over the limit of %s ps" $early_spread $skew_limit]
  }
  if {[dict exists $results flops] && [dict exists $results "register files"]} {
    set flops [dict get $results flops]
    set macros [dict get $results "register files"]
    puts [format "clock_skew: flops alone: late spread %.2f ps, early spread %.2f ps" \
      [dict get $flops spread] [dict get $flops early_spread]]
    puts [format "clock_skew: register files: mean %.2f ps, %.2f ps from the flops' mean" \
      [dict get $macros mean] [expr {[dict get $macros mean] - [dict get $flops mean]}]]
  }
} else {
  set spread NA
}

# Report the worst pair of launch and capture
# OpenSTA's figure covers every timed check of core_clk, so clock gate
# enables and register files count too, and it includes the uncertainty.
set pair_setup [sta::worst_clock_skew -setup]
set pair_hold [sta::worst_clock_skew -hold]
puts [format "clock_skew: report_clock_skew (not held): setup %.2f ps, hold %.2f ps" $pair_setup $pair_hold]
report_clock_skew -setup -digits 2 > [file join $flat_out clock_skew.rpt]
report_clock_skew -hold -digits 2 >> [file join $flat_out clock_skew.rpt]
report_clock_latency -digits 2 >> [file join $flat_out clock_skew.rpt]
if {$spread ne "NA"} {
  puts [format "clock_skew: RESULT %s spread %.2f earliest %.2f latest %.2f mean %.2f pair_setup %.2f pair_hold %.2f early_spread %.2f" \
    $flat_corner $spread [dict get $held earliest] [dict get $held latest] [dict get $held mean] $pair_setup $pair_hold $early_spread]
}

if {[llength $skew_failures] > 0} {
  foreach failure $skew_failures {
    puts "clock_skew: FAIL $failure"
  }
  puts "clock_skew: FAIL ($flat_corner)"
} else {
  puts "clock_skew: PASS ($flat_corner)"
}
if {![info exists skew_in_session]} {
  exit [expr {[llength $skew_failures] > 0}]
}
