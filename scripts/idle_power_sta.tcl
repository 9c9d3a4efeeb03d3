# Standard-cell power from simulated activity

# Run by idle_power.sh through sta, with its inputs in the environment.
# POWER_RUNS lists NAME=VCD pairs, POWER_SCOPES the VCD scopes of the
# instances of POWER_DESIGN, one analysis each.

set failures 0

proc fail {message} {
  global failures
  puts "idle_power: FAIL $message"
  incr failures
}

proc stop {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

foreach name {POWER_LEVEL POWER_DESIGN POWER_NETLIST POWER_SPEF POWER_PROPAGATED POWER_SDC POWER_LIBS POWER_RUNS
              POWER_SCOPES POWER_PERIOD_PS POWER_MIN_ANNOTATED POWER_CONSUMERS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level $::env(POWER_LEVEL)
set period [expr {$::env(POWER_PERIOD_PS) * 1e-12}]
set min_share $::env(POWER_MIN_ANNOTATED)

# read the typical libraries and the netlist
foreach library $::env(POWER_LIBS) {
  if {[catch {read_liberty $library} message]} {
    stop "$level: cannot read $library ($message)"
  }
}
if {[catch {read_verilog $::env(POWER_NETLIST)} message]} {
  stop "$level: cannot read $::env(POWER_NETLIST) ($message)"
}
if {[catch {link_design $::env(POWER_DESIGN)} message] || ![sta::network_is_linked]} {
  stop "$level: cannot link $::env(POWER_DESIGN) in $::env(POWER_NETLIST) ($message)"
}
puts "idle_power: $level: $::env(POWER_DESIGN) from $::env(POWER_NETLIST), [sta::network_leaf_instance_count] cells"

# Propagate the clocks only through a built clock tree. An ideal clock
# gives its pins no slew, which a netlist without a tree needs.
set ::clock_tree_built $::env(POWER_PROPAGATED)
if {[catch {read_sdc $::env(POWER_SDC)} message]} {
  stop "$level: cannot read $::env(POWER_SDC) ($message)"
}
if {$::env(POWER_SPEF) ne ""} {
  if {[catch {read_spef $::env(POWER_SPEF)} message]} {
    stop "$level: cannot read $::env(POWER_SPEF) ($message)"
  }
  puts "idle_power: $level: parasitics from $::env(POWER_SPEF)"
} else {
  puts "idle_power: $level: no parasitics, pin loads only"
}
puts "idle_power: $level: [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"

# count the pins that activity can annotate
with_output_to_variable text { report_activity_annotation }
if {![regexp {unannotated\s+([0-9]+)} $text -> pin_count] || $pin_count == 0} {
  stop "$level: cannot count the pins of the design"
}

# collect the clock and output pins of the standard-cell registers
set registers [all_registers -cells]
set register_pins {}
foreach pin [concat [all_registers -clock_pins] [all_registers -output_pins]] {
  if {[string match "*_ASAP7_75t_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_pins [get_pins -of_objects $gate_cells -filter "direction == output"]
puts "idle_power: $level: $pin_count pins, [llength $registers] registers, [llength $gate_cells] clock gates"

# Return 1 when only buffers and inverters lie between the pin and a port.
proc ungated {pin} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
      return 1
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin $inputs
  }
  return 0
}

# Share of pins whose activity comes from the simulation or a constant. The
# activity engine leaves the clock pins that no gate feeds at the clock's own
# rate, which is what the simulation shows there as long as the clock port
# toggles at that rate (read_vcd warns otherwise).
proc share_from_vcd {pins} {
  if {[llength $pins] == 0} {
    return 1.0
  }
  set from_vcd 0
  foreach pin $pins {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {vcd constant} || ($origin eq "clock" && [ungated $pin])} {
      incr from_vcd
    }
  }
  return [expr {double($from_vcd) / [llength $pins]}]
}

proc stem {name} {
  regsub {\$_.*$} $name "" name
  regsub {(\[[0-9]+\])+$} $name "" name
  return $name
}

# Report what still consumes in this run: register groups and clock gates.
proc report_consumers {label count} {
  global period
  set rows [dict create]
  foreach instance [sta::network_leaf_instances] {
    if {[string match "*_ASAP7_75t_*" [get_property $instance ref_name]]} {
      regsub -all {[0-9]+} [get_full_name $instance] N name
      dict lappend rows $name [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
    }
  }
  set sums {}
  dict for {name powers} $rows {
    lappend sums [list $name [llength $powers] [tcl::mathop::+ {*}$powers]]
  }
  puts "idle_power: $label: cells by name, digits as N (cells, uW)"
  foreach row [lrange [lsort -real -decreasing -index 2 $sums] 0 [expr {$count - 1}]] {
    lassign $row name cells power
    puts [format "idle_power: %s:   %-48s %5d %8.2f" $label $name $cells [expr {$power * 1e6}]]
  }

  set group_power [dict create]
  set group_bits [dict create]
  set group_toggling [dict create]
  foreach cell [all_registers -cells] {
    if {![string match "*_ASAP7_75t_*" [get_property $cell ref_name]]} {
      continue
    }
    set name [stem [get_full_name $cell]]
    set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    dict incr group_bits $name
    if {![dict exists $group_power $name]} {
      dict set group_power $name 0.0
      dict set group_toggling $name 0
    }
    dict set group_power $name [expr {[dict get $group_power $name] + $power}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      if {[lindex [get_property $pin activity] 0] > 0.0} {
        dict incr group_toggling $name
        break
      }
    }
  }
  set rows {}
  dict for {name power} $group_power {
    lappend rows [list $name $power [dict get $group_bits $name] [dict get $group_toggling $name]]
  }
  puts "idle_power: $label: register groups by power (uW, bits, bits toggling)"
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
    lassign $row name power bits toggling
    puts [format "idle_power: %s:   %-48s %8.2f %5d %5d" $label $name [expr {$power * 1e6}] $bits $toggling]
  }

  set rows {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set pulses [expr {[lindex [get_property $pin activity] 0] * $period / 2.0}]
    lappend rows [list [get_full_name $cell] $pulses]
  }
  puts "idle_power: $label: clock gates by output pulses per cycle"
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
    puts [format "idle_power: %s:   %-48s %6.3f" $label {*}$row]
  }
}

# annotate each run and scope, then report power by group
set groups {total sequential combinational clock macro pad}
foreach run $::env(POWER_RUNS) {
  lassign [split $run =] run_name vcd
  set index 0
  foreach scope $::env(POWER_SCOPES) {
    puts "idle_power: $level: $run_name: reading $vcd at $scope"
    set result [with_output_to_variable text [list read_vcd -scope $scope $vcd]]
    if {![regexp {Annotated ([0-9]+) pin activities} $text -> annotated]} {
      stop "$level: $run_name: cannot read $vcd ($result)"
    }
    foreach line [split $text "\n"] {
      if {[string match "Warning*" $line]} {
        puts "idle_power: $level: $run_name: $line"
      }
      if {[regexp {Warning:? 145[23]} $line]} {
        fail "$level: $run_name: $scope: a clock port does not toggle at its constrained rate"
      }
    }

    # Pins left without simulated activity would take a default and distort the ratio.
    set share [expr {double($annotated) / $pin_count}]
    set register_share [share_from_vcd $register_pins]
    set gate_share [share_from_vcd $gate_pins]
    puts [format "idle_power: %s: %s: %s annotated %.4f of pins, %.4f of register pins, %.4f of clock gate outputs" \
      $level $run_name $scope $share $register_share $gate_share]
    foreach {what value} [list pins $share "register pins" $register_share "clock gate outputs" $gate_share] {
      if {$value < $min_share} {
        fail [format "%s: %s: %s: only %.4f of %s annotated, below %.4f" $level $run_name $scope $value $what $min_share]
      }
    }

    set power [sta::design_power [sta::cmd_scene]]
    foreach group $groups position {0 4 8 12 16 20} {
      puts [format "idle_power: RESULT %s %s %d %s %.6e" $level $run_name $index $group [lindex $power [expr {$position + 3}]]]
    }
    if {$index == 0 && $::env(POWER_CONSUMERS) eq $run_name} {
      report_consumers "$level: $run_name: $scope" 12
    }
    incr index
  }
}

if {$failures > 0} {
  exit 1
}
exit 0
