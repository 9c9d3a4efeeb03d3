# Clock pin slew repair on the routed spine
#
# Sign-off holds the slew at every register clock pin to 60 ps at the
# typical corner. The tree builder repairs slew only against Liberty's
# limits, and no stage of the platform holds clock pins to that figure. In
# the release run R4 the tree hung the two flops of u_fabric_reset_sync,
# which stand at the die's bottom edge beside hresetn's pin, on an hclk
# leaf net whose BUFx12 driver stands 87 um above them: 60.3 ps at TT and
# 66.0 ps at SS, on 2 of 5,851 register clock pins. Every other register
# clock pin read under 45 ps at SS.
#
# The repair is sourced by the useful-skew ECO (skew_eco.tcl), which runs
# on sign-off's extraction of the routed database. The flow's sessions load
# the slow and fast corners, not the typical one, so the pins are chosen at
# the slow corner, against a limit below sign-off's: in R4 the slow corner
# read 1.09 times the typical one on those two wire-bound pins and 1.32
# times on a driver-bound pin beside them.
#
# rsq_clock_slew_pins returns, by clock net, the register clock pins whose
# slew exceeds the limit; run it on the extracted database, before any
# edit. rsq_repair_clock_slew then puts one buffer in front of each net's
# pins, midway between the net's driver and the pins' centre, so that the
# long wire is cut in two. The buffer adds its delay to those pins, and the
# timing round after the useful-skew ECO repairs what that changes; in R4
# the two flops' own paths kept over 140 ps of hold and 1.9 ns of setup.

proc rsq_clock_slew_pins {limit} {
  set by_net {}
  set checked 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock slew: no slew at [get_full_name $pin]"
    }
    incr checked
    if {$slew <= $limit} continue
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} {
      error "clock slew: [get_full_name $pin] has no net in the database"
    }
    dict lappend by_net [[$db_pin getNet] getName] [get_full_name $pin]
    puts [format "clock slew: %.1f ps at %s, over %.1f ps" $slew [get_full_name $pin] $limit]
  }
  puts "clock slew: $checked register clock pins, [llength [concat {*}[dict values $by_net]]] over $limit ps on [dict size $by_net] nets"
  return $by_net
}

proc rsq_repair_clock_slew {by_net cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {net_name names} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      error "clock slew: net $net_name has no driving cell"
    }
    lassign [$driver getLocation] driver_x driver_y
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      set pin [sta::find_pin $name]
      lappend pins $pin
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
    # Tap moves by connect_pin leave the estimate out of step, which
    # insert_buffer refuses (EST-0104).
    estimate_parasitics -placement
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name clock_slew_$count -net_name clock_slew_${count}_net
    puts [format "clock slew: a %s at (%.1f, %.1f) um drives %d pins of %s, whose driver %s stands at (%.1f, %.1f) um" \
      $cell $x $y [llength $pins] $net_name [$driver getName] \
      [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
  }
  return $count
}
