# Early arcs and derated checks of a timing view

# write_timing_model sets the SDC's derates aside and writes each output's
# late arrival as its arc, and the parent derates that arc like any cell's.
# Each output therefore gets an early twin from its underated early arrival,
# and each input its setup and hold from derated paths, since the parent does
# not derate check arcs. The clocks' uncertainty is the parent's.
proc write_view_margins {sdc_file path} {
  set margins [open $path w]

  # measure each output's late and early arrival without derates
  # Its arc's table is not true to that arrival at the SDC's load: its
  # values add the driver's delay at each load to the path's arrival, which
  # already holds the driver's delay at the real load. view_arcs.py shifts
  # each table to the arrival at the SDC's load.
  set sdc [open $sdc_file]
  set text [read $sdc]
  close $sdc
  if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $text -> load]} {
    error "view margins: $sdc_file sets no load on all outputs"
  }
  unset_timing_derate
  foreach port [get_ports -filter "direction == output" *] {
    set pin [sta::get_port_pin $port]
    set late_slew [get_property $pin slew_max]
    if {$late_slew == 0.0} {
      continue
    }
    set row [list [get_full_name $port] arrival $load]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend row [get_property $pin $property]
    }
    lappend row [expr {[get_property $pin slew_min] / $late_slew}]
    puts $margins [join $row \t]
  }

  # restore the SDC's derates
  foreach line [split $text \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      uplevel #0 $line
    }
  }

  # time every input from its clock port's edge, one clock at a time
  # An input's worst slack is that of its own clock's registers, because
  # every input is registered in its own domain.
  set_clock_uncertainty 0 [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set measured 0
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    # An input whose budget counts from another clock's reference pin
    # keeps it: the SDC helper cannot replace that delay.
    set timed {}
    foreach port $inputs {
      if {![catch {set_input_delay 0 -clock $clock $port}]} {
        lappend timed $port
      }
    }
    foreach port $timed {
      set pin [sta::get_port_pin $port]
      set row [list [get_full_name $port] check [get_full_name [lindex [get_property $clock sources] 0]]]
      foreach {delay offset} [list max $period min 0] {
        foreach edge {rise fall} {
          set slack [get_property $pin slack_${delay}_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend row [expr {$offset - $slack}]
          } else {
            lappend row {}
          }
        }
      }
      if {[join [lrange $row 3 end] ""] ne ""} {
        incr measured
        puts $margins [join $row \t]
      }
    }
  }
  close $margins
  if {$measured == 0} {
    error "view margins: no input reaches a register"
  }
  puts "view margins: wrote $path, $measured inputs timed"
}
