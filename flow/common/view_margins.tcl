# Early arcs and derated checks of a timing view

# write_timing_model sets the SDC's derates aside and writes each output's
# late arrival as its arc, and the parent derates that arc like any cell's.
# Each output therefore gets an early twin from its underated early arrival,
# and each input its setup and hold from derated paths, since the parent does
# not derate check arcs. The clocks' uncertainty is the parent's.
proc write_view_margins {sdc_file path} {
  set margins [open $path w]

  # measure each output's late less early arrival without derates
  unset_timing_derate
  foreach port [get_ports -filter "direction == output" *] {
    set pin [sta::get_port_pin $port]
    set late_slew [get_property $pin slew_max]
    if {$late_slew == 0.0} {
      continue
    }
    puts $margins [join [list [get_full_name $port] early {} \
      [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}] \
      [expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_min_fall]}] \
      [expr {[get_property $pin slew_min] / $late_slew}]] \t]
  }

  # restore the SDC's derates
  set sdc [open $sdc_file]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      uplevel #0 $line
    }
  }
  close $sdc

  # time every input from its clock port's edge, one clock at a time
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
    set clock_name [get_full_name $clock]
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
      set row [list [get_full_name $port] check [get_full_name [lindex [get_property $clock sources] 0]]]
      foreach {delay offset} [list max $period min 0] {
        foreach edge {rise fall} {
          set value {}
          foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
            set end_clock [get_property $end endpoint_clock]
            if {$end_clock in {NULL {}} || [get_full_name $end_clock] ne $clock_name} {
              continue
            }
            set margin [expr {$offset - [get_property $end slack]}]
            if {$value eq "" || $margin > $value} {
              set value $margin
            }
          }
          lappend row $value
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
