# Link partition functional ECO: the register files' test-mode bypass

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_g3_base.odb 6_g3_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RSQ_ROOT)/flow/common/eco_util.tcl
package require json

# read the constraints against the built tree
set ::clock_tree_built 1
source $::env(LINK_SDC_FILE)

# open the routed block as the timing ECO does
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
eco_read_parasitics $::env(LINK_ECO_SPEF_DIR)

set setup_margin $::env(LINK_ECO_SETUP_MARGIN)
set hold_margin $::env(LINK_ECO_HOLD_MARGIN)
set timing_report $::env(REPORTS_DIR)/g3_timing.rpt
set read_report $::env(REPORTS_DIR)/g3_read_paths.rpt
file delete $timing_report $read_report

# The register files' read paths are among the partition's tightest, so
# each step reports them apart: into the macros' read pins, and from their
# read data, through the new gates.
proc g3_report_read_paths {stage report} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set channel [open $report a]
  puts $channel "== $stage"
  close $channel
  set slacks {}
  foreach {label kind pins} [list \
      "into the read pins" -to [get_pins -hierarchical {*/u_macro/raddr_in* */u_macro/ren_in}] \
      "from the read data" -through [get_pins -hierarchical */u_macro/rdata_out*]] {
    set paths [find_timing_paths $kind $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    lappend slacks $label [expr {[llength $paths] ? [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    report_checks $kind $pins -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
  }
  puts [format "eco_g3: %s: read path setup %s ps %s, %s ps %s (block %.2f ps)" $stage \
    [lindex $slacks 1] [lindex $slacks 0] [lindex $slacks 3] [lindex $slacks 2] $worst]
}

eco_report_slack "before the change" $setup_margin $hold_margin $timing_report
g3_report_read_paths "before the change" $read_report

set block [ord::get_db_block]
set before [eco_note_insts $block]
set before_nets [eco_note_nets $block]

# read the synthesised wrapper
set channel [open $::env(G3_CONE_JSON)]
set cone [dict get [json::json2dict [read $channel]] modules rsq_sram_2p]
close $channel
set ports [dict get $cone ports]
set cells [dict get $cone cells]
set macro_master fakeregfile_128x64

# the wrapper's ports and the macro's output, bit by bit
proc g3_port_bits {ports name} {
  dict get $ports $name bits
}
set test_mode_bit [lindex [g3_port_bits $ports test_mode] 0]
set wr_bits [g3_port_bits $ports wr_data]
set rd_bits [g3_port_bits $ports rd_data]
set macro_rd_bits {}
set logic_cells {}
dict for {name cell} $cells {
  set type [dict get $cell type]
  if {$type eq $macro_master} {
    set macro_rd_bits [dict get $cell connections rdata_out]
  } elseif {![string match ICG* $type]} {
    lappend logic_cells $name
  }
}
if {[llength $macro_rd_bits] != 64 || [llength $logic_cells] == 0} {
  error "eco_g3: the synthesised wrapper has no macro read port or no new logic"
}

# The block's test_mode port has no load in 1.5, so the new cells take
# the port's own net.
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  error "eco_g3: port test_mode has no net"
}

# Put the new logic of each wrapper in place, beside its macro. A read bit
# with no load in the block (the header macro's upper bits) gets none.
set added 0
set skipped 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} continue
  set wrapper [string range [$macro getName] 0 [expr {[string last / [$macro getName]] - 1}]]

  # nets by bit: ports of the wrapper and the macro's output
  set nets [dict create $test_mode_bit $test_mode_net]
  set used_bits {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set write_net [[$macro findITerm "wdata_in\[$bit\]"] getNet]
    set read_term [$macro findITerm "rdata_out\[$bit\]"]
    set read_net [$read_term getNet]
    if {$read_net eq "NULL" || [llength [$read_net getITerms]] < 2} {
      continue
    }
    if {$write_net eq "NULL"} {
      error "eco_g3: [$macro getName] wdata_in\[$bit\] has no net"
    }
    dict set nets [lindex $wr_bits $bit] $write_net
    dict set nets [lindex $rd_bits $bit] $read_net
    lappend used_bits [lindex $rd_bits $bit]

    # the macro's output on a net of its own, in front of the new gate
    set macro_net [odb::dbNet_create $block "$wrapper/g3_macro_rd_data\[$bit\]"]
    $read_term disconnect
    $read_term connect $macro_net
    dict set nets [lindex $macro_rd_bits $bit] $macro_net
  }

  # Keep a cell only if its output reaches a used read bit, walking back
  # from those bits.
  set needed [dict create]
  set wanted $used_bits
  while {[llength $wanted]} {
    set next {}
    foreach name $logic_cells {
      if {[dict exists $needed $name]} continue
      set connections [dict get $cells $name connections]
      set directions [dict get $cells $name port_directions]
      dict for {pin bits} $connections {
        if {[dict get $directions $pin] eq "output" && [lindex $bits 0] in $wanted} {
          dict set needed $name 1
          dict for {input input_bits} $connections {
            if {[dict get $directions $input] eq "input"} {
              lappend next {*}$input_bits
            }
          }
        }
      }
    }
    set wanted $next
  }
  incr skipped [expr {(64 - [llength $used_bits])}]

  # create the cells and join their pins
  set index 0
  foreach name $logic_cells {
    if {![dict exists $needed $name]} continue
    set type [dict get $cells $name type]
    set master [[ord::get_db] findMaster $type]
    if {$master eq "NULL"} {
      error "eco_g3: no master $type"
    }
    set inst [odb::dbInst_create $block $master "$wrapper/g3_bypass_$index"]
    incr index
    incr added
    dict for {pin bits} [dict get $cells $name connections] {
      set bit [lindex $bits 0]
      if {![string is integer -strict $bit]} {
        error "eco_g3: $name pin $pin is tied to $bit"
      }
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $block "$wrapper/g3_n$bit"]
      }
      [$inst findITerm $pin] connect [dict get $nets $bit]
    }
  }
  puts "eco_g3: $wrapper: $index cells for [llength $used_bits] read bits"
}
puts "eco_g3: $added cells added, $skipped read bits without a load left as they were"

# Start each gate where its macro's pin channel opens onto the rows, in
# line with its read pin, whose write pin lies beside it, so that the
# macro's output and the write data's new branch stay short; and each
# shared inverter at the mean of its gates. The channels between the macro
# columns hold no rows, so a gate started at the pin itself can lie beyond
# the legaliser's reach (DPL-0036). Placed at the mean of all their nets'
# pins in a trial, the gates drew the write data across the block (the
# routed wire length rose by 38%) and the route stayed at about 4,100
# violations, most of them shorts on M4.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *g3_macro_rd_data* [$net getName]]} continue
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $macro_master} {
        set pin [$other getBBox]
        set macro_box [[$other getInst] getBBox]
        if {[$macro_box yMin] < $middle} {
          set y [expr {[$macro_box yMax] + $row_height}]
        } else {
          set y [expr {[$macro_box yMin] - 2 * $row_height}]
        }
        $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
        $inst setPlacementStatus PLACED
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst isPlaced]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $test_mode_net || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [[$other getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco_g3: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
eco_read_parasitics $::env(LINK_ECO_SPEF_DIR)
eco_report_slack "after the change" $setup_margin $hold_margin $timing_report
g3_report_read_paths "after the change" $read_report

# Buffer the test_mode net and mend slew, then setup and hold, as the
# timing ECO does.
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 2 \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 2
source $::env(LINK_FLOW_DIR)/hold_delay.tcl
set inserted [link_hold_delay_cells eco {} $hold_margin {} $setup_margin]
puts "eco_g3: $inserted delay cells put in front of endpoints short of hold"

# list every cell that was added or resized
set changed [eco_changed_insts $block $before]
eco_report_cells $changed $before $::env(REPORTS_DIR)/g3_cells.rpt
puts "eco_g3: [llength $changed] cells added, resized or connected anew"

# Place the new cells among the locked old ones, each with a free site on
# both sides. Packed against old cells, one of them took the access point
# of an old decoder's pin, and the router stopped (DRT-1231) on every try.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts [$inst getName]
  }
}
set_placement_padding -instances [get_cells $new_insts] -left 1 -right 1
eco_legalise $block $before
eco_report_slack "after legalisation" $setup_margin $hold_margin $timing_report
g3_report_read_paths "after legalisation" $read_report
write_db $::env(RESULTS_DIR)/6_g3_placed.odb

# route the changed nets
eco_route $block [eco_changed_nets $block $before_nets $before] $::env(RESULTS_DIR)/6_g3_base_drc.rpt

# fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# write the database for the final report and GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_g3_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
