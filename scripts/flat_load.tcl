# Flat netlist and parasitics of both levels

proc flat_stop {message} {
  puts "flat_load: FAIL $message"
  exit 1
}

proc flat_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flat_stop "$name is not set"
  }
  return $default
}

set flat_start [clock milliseconds]
proc flat_elapsed {} {
  return [format "%.0f s" [expr {([clock milliseconds] - $::flat_start) / 1000.0}]]
}

set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_corner [flat_env FLAT_CORNER]
set flat_mode [flat_env FLAT_MODE]
set flat_out [flat_env FLAT_OUT]
if {$flat_corner ni {SS FF}} {
  flat_stop "FLAT_CORNER is $flat_corner, not SS or FF"
}
if {$flat_mode ni {func shift}} {
  flat_stop "FLAT_MODE is $flat_mode, not func or shift"
}
file mkdir $flat_out
puts "flat_load: mode $flat_mode, corner $flat_corner, reports in $flat_out"

# Check the inputs
set top_netlist [flat_env FLAT_TOP_NETLIST]
set link_netlist [flat_env FLAT_LINK_NETLIST]
set link_spef [flat_env FLAT_LINK_SPEF]
set sdc_file [flat_env FLAT_SDC [file join $flat_root constraints rsq_top.$flat_mode.sdc]]
set flat_no_top_spef [expr {[flat_env FLAT_NO_TOP_SPEF 0] eq "1"}]
set top_spef ""
if {!$flat_no_top_spef} {
  set top_spef [flat_env FLAT_TOP_SPEF]
}
foreach file [list $top_netlist $link_netlist $link_spef $sdc_file $top_spef] {
  if {$file ne "" && ![file readable $file]} {
    flat_stop "cannot read $file"
  }
}

# Read the corner's Liberty
# The kit's own files repeat one harmless message (1212) a few hundred times.
suppress_msg 1212
set lib_dir [file join [flat_env FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set lib_files {}
foreach threshold {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${threshold}_${flat_corner}_nldm_${release}.lib*]]
    if {[llength $found] != 1} {
      flat_stop "expected one Liberty file for $group $threshold $flat_corner in $lib_dir, found [llength $found]"
    }
    lappend lib_files [lindex $found 0]
  }
}
# The register file has a typical view only, used at both corners.
lappend lib_files [file join $lib_dir fakeregfile_128x64.lib]
foreach file $lib_files {
  if {[catch {read_liberty $file} message]} {
    flat_stop "read_liberty $file: $message"
  }
}
puts "flat_load: [llength $lib_files] Liberty files at $flat_corner ([flat_elapsed])"
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  flat_stop "the session's time unit is not 1 ps"
}

# Link both levels
foreach file [list $link_netlist $top_netlist] {
  if {[catch {read_verilog $file} message]} {
    flat_stop "read_verilog $file: $message"
  }
}
if {[catch {link_design -no_black_boxes rsq_top} message]} {
  flat_stop "link_design rsq_top failed: $message"
}
set flat_links [lsort -dictionary [lmap instance [get_cells -quiet -filter "ref_name == rsq_link" *] {get_full_name $instance}]]
if {[llength $flat_links] != 8} {
  flat_stop "rsq_top holds [llength $flat_links] instances of rsq_link, not 8"
}
set instance_count [llength [get_cells -hierarchical *]]
puts "flat_load: linked rsq_top with [llength $flat_links] rsq_link instances, $instance_count instances in all ([flat_elapsed])"

# Read the parasitics
# The top goes first because a top-level read replaces the network of every
# net that it names, and so would drop a partition's part of a boundary net.
# A partition read joins its part onto the top's network at the partition pin.
proc flat_read_spef {file args} {
  set result [with_output_to_variable text [list read_spef {*}$args $file]]
  if {$result ne "1"} {
    flat_stop "read_spef $args $file: $result"
  }
  return [list [regexp -all -line {^Warning} $text] $text]
}
set spef_warnings 0
set spef_messages {}
if {$flat_no_top_spef} {
  puts "flat_load: WARNING no top parasitics: top nets are timed without wires, so this run can never pass"
} else {
  lassign [flat_read_spef $top_spef] count text
  incr spef_warnings $count
  append spef_messages $text
  puts "flat_load: read $top_spef for the top, $count warnings"
}
foreach instance $flat_links {
  lassign [flat_read_spef $link_spef -path $instance] count text
  incr spef_warnings $count
  append spef_messages $text
  puts "flat_load: read $link_spef for $instance, $count warnings ([flat_elapsed])"
}
set file [open [file join $flat_out spef_warnings.txt] w]
puts -nonewline $file $spef_messages
close $file
foreach line [lrange [split [string trim $spef_messages] "\n"] 0 9] {
  if {$line ne ""} {
    puts "flat_load:   $line"
  }
}

# Count the nets left without parasitics
# A driver with no load, such as a dummy clock load or a masked register file
# output, has no wire and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open [file join $flat_out unannotated.txt] w]
puts -nonewline $file $annotation
close $file
set section ""
set unannotated_loaded {top 0 partition 0}
set unannotated_unloaded 0
set partial_drivers {top 0 partition 0}
set annotation_lines 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section whole
    set whole_count $count
    incr annotation_lines
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial_count $count
    incr annotation_lines
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set level [expr {[lindex [split $name /] 0] in $::flat_links ? "partition" : "top"}]
  if {$section eq "whole"} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] > 0} {
      set net [lindex [get_nets -quiet -of_objects $pin] 0]
    } else {
      set net [lindex [get_nets -quiet $name] 0]
    }
    if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]] > 0} {
      dict incr unannotated_loaded $level
    } else {
      incr unannotated_unloaded
    }
  } elseif {$section eq "partial"} {
    dict incr partial_drivers $level
  }
}
if {$annotation_lines != 2} {
  flat_stop "cannot parse report_parasitic_annotation"
}
set unannotated_count [expr {[dict get $unannotated_loaded top] + [dict get $unannotated_loaded partition] \
  + [dict get $partial_drivers top] + [dict get $partial_drivers partition]}]
puts "flat_load: drivers without parasitics: $whole_count ($unannotated_unloaded with no load), partially annotated: $partial_count"
puts "flat_load: loaded nets without full parasitics: top [dict get $unannotated_loaded top] unannotated,\
  [dict get $partial_drivers top] partial; partitions [dict get $unannotated_loaded partition] unannotated,\
  [dict get $partial_drivers partition] partial"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  flat_stop "read_sdc $sdc_file: $message"
}
puts "flat_load: read $sdc_file ([flat_elapsed])"

# Derate the register files
# The top's constraints do not reach them, and each partition derates them by
# 10% in its own constraints because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set flat_loaded 1
