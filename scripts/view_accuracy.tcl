# Boundary timing through views or flat

# Each session prints, for every pin of every partition instance, the
# arrivals at the pin and at the instance's clock pin and the pin's slacks,
# and for every top port its arrivals and derated margins, so that
# view_accuracy.py can set the timing through the views against flat timing.
set root [file normalize [file join [file dirname [info script]] ..]]
set out $::env(ACCURACY_OUT)
set corner $::env(FLAT_CORNER)

# read the top's constraints without the ports' driving cells
# The views are written from ideal edges at the ports, so that a chip's own
# drivers add to them, and both sessions are timed so.
set sdc [open [file join $root constraints rsq_top.func.sdc]]
set kept {}
foreach line [split [read $sdc] \n] {
  if {![string match {set_driving_cell *} [string trim $line]]} {
    lappend kept $line
  }
}
close $sdc
set sdc_file $out/rsq_top.func.ideal_$corner.sdc
set sdc [open $sdc_file w]
puts $sdc [join $kept \n]
close $sdc

# load the top with the partition's views, or both levels flat
if {[info exists ::env(ACCURACY_LINK_LIB)]} {
  set kind view
  suppress_msg 1212
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  foreach threshold {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${threshold}_${corner}_nldm_${release}.lib*]] 0]
    }
  }
  read_liberty [file join $lib_dir fakeregfile_128x64.lib]
  read_liberty $::env(ACCURACY_LINK_LIB)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design rsq_top
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file
} else {
  set kind flat
  set ::env(FLAT_MODE) func
  set ::env(FLAT_OUT) $out/flat_$corner
  set ::env(FLAT_SDC) $sdc_file
  source [file join $root scripts flat_load.tcl]
}
puts "view_accuracy: $kind session at $corner loaded"

# record the partition pins from the top's side
# A partition pin is no timing node in a flat netlist, so each pin is read at
# the top's cells beside it: an input at the top cell that drives its net, an
# output at the top cells that it drives, and the clock at the top's gate that
# drives the instance's clock pin. Both sessions share those cells and wires.
proc top_pins {pin direction} {
  set pins {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[lindex [split [get_full_name $leaf] /] 0] in $::instances} {
      continue
    }
    if {[get_property $leaf direction] eq $direction} {
      lappend pins $leaf
    }
  }
  return $pins
}
proc worst {pins property pick} {
  set value {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set number [get_property $pin ${property}_$edge]
      if {[string is double -strict $number] && ($value eq "" || [$pick $number $value])} {
        set value $number
      }
    }
  }
  return $value
}
proc larger {a b} { expr {$a > $b} }
proc smaller {a b} { expr {$a < $b} }

set instances [lmap instance [get_cells -filter "ref_name == rsq_link" *] {get_full_name $instance}]
set rows [open $out/${kind}_$corner.tsv w]
set count 0
foreach name $instances {
  set gate [top_pins [get_pins $name/core_clk] output]
  if {[llength $gate] != 1} {
    error "view_accuracy: $name/core_clk has [llength $gate] drivers at the top"
  }
  set clock_max [get_property $gate arrival_max_rise]
  set clock_min [get_property $gate arrival_min_rise]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name in {core_clk scan_en test_mode}} {
      continue
    }
    set direction [get_property $pin direction]
    set side [top_pins $pin [expr {$direction eq "input" ? "output" : "input"}]]
    if {![llength $side]} {
      continue
    }
    set row [list pin $name $pin_name $direction $clock_max $clock_min \
      [worst $side arrival_max larger] [worst $side arrival_min smaller] \
      [worst $side slack_max smaller] [worst $side slack_min smaller]]
    if {$direction eq "input"} {
      # required times at the driver, edge by edge
      set setup {}
      set hold {}
      foreach edge {rise fall} {
        set required [expr {[get_property $side arrival_max_$edge] + [get_property $side slack_max_$edge]}]
        set setup [expr {$setup eq "" ? $required : min($setup, $required)}]
        set required [expr {[get_property $side arrival_min_$edge] - [get_property $side slack_min_$edge]}]
        set hold [expr {$hold eq "" ? $required : max($hold, $required)}]
      }
      lappend row $setup $hold
    }
    puts $rows [join $row \t]
    incr count
  }
}
puts "view_accuracy: $count partition pins"

# record the top's outputs, derated, at the constraints' load
foreach port [get_ports -filter "direction == output" *] {
  set pin [sta::get_port_pin $port]
  set row [list port [get_full_name $port] output]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend row [get_property $pin $property]
  }
  puts $rows [join $row \t]
}
close $rows

# record the top's input checks as the view writer measures them
source [file join $root flow common view_margins.tcl]
write_view_margins [file join $root constraints rsq_top.func.sdc] $out/${kind}_${corner}_margins.tsv
puts "view_accuracy: PASS ($kind $corner)"
