# Spine timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RSQ_ROOT)/flow/common/eco_util.tcl

# read the constraints against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)

# Take the fillers out and open the incremental global route before the
# parasitics are read, because the repair refuses to start on nets that an
# edit has left without parasitics (EST-0104).
# Route every net globally first. The second round of run T9, which
# opened the incremental route on the first round's stored guides, ended it
# with congestion (GRT-0116) after 752 nets; the detailed wires stay as
# they are.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental

# time the spine on sign-off's parasitics
eco_read_parasitics $::env(TOP_ECO_SPEF_DIR)

# Read the constraints again on those parasitics. The port budgets count
# from the register nearest the mean clock arrival, which sign-off picks on
# its extraction: picked on the first reading's estimates, the reference
# differed, and noc_rdy's paths that the ECO left at +5.2 ps missed by
# 11.4 ps at sign-off (run T8).
source $::env(TOP_SDC_FILE)

# report the clock groups' arrivals on sign-off's extraction
source $::env(TOP_CLOCK_UTIL)
rsq_read_insertion $::env(LINK_VIEWS)
rsq_recover_lines
rsq_report_groups "clock arrivals on sign-off's extraction"

set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set timing_report $::env(REPORTS_DIR)/eco_timing.rpt
eco_report_slack "before the repair" $setup_margin $hold_margin $timing_report

# note each cell's place, master and nets, and each net's pins, before
# the repair
set block [ord::get_db_block]
set before [eco_note_insts $block]
set before_nets [eco_note_nets $block]

# Repair slew and load first, then setup, then hold. The link nets keep
# the dont_touch that placement gave them, so no cell lands on them over a
# partition.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
if {$electrical > 0} {
  repair_design
}
# The rebuffering builds its trees from the global routes, and in the
# second round of run T9 it stopped the repair on a net whose route it
# followed to 1 of its 11 pins (RSZ-0074). Such a net is held with
# dont_touch and the repair runs again, up to ten times; each is logged.
# The last round may also swap pins and run the last gasp on the few paths
# that the earlier rounds left. In the release run R7 the third round found
# no sizing or buffering move for two merge paths at -18.2 ps, with a buffer
# and a slow OA211 on their long wires.
# Buffer removal stays off in every round: in the release run R9 the third
# round's repair ended with a segmentation fault inside OpenROAD's slew
# estimate for a buffer's removal (Resizer::estimateSlewsAfterBufferRemoval
# under UnbufferMove::doMove, about 140 frames deep, so not a stack
# overflow), which no Tcl catch survives.
set skipped_moves {-skip_pin_swap -skip_buffer_removal -skip_last_gasp}
if {[info exists ::env(TOP_ECO_ALL_MOVES)] && $::env(TOP_ECO_ALL_MOVES) == 1} {
  set skipped_moves {-skip_buffer_removal}
  puts "eco: pin swaps and the last gasp allowed, buffer removal not"
}
# A round may keep its setup repair to some moves (TOP_ECO_SEQUENCE). In
# run R8 the first round's whole repair resized 500 cells of the head
# muxes' select trees and added 271 hold buffers among them, and no route
# of the result, not even one of every net, came under 1,102 violations at
# the partitions' spine edges. Threshold voltage swaps alone took the same
# database from -55.3 to +10.0 ps (1,146 cells) and leave every wire.
set sequence {}
if {[info exists ::env(TOP_ECO_SEQUENCE)] && $::env(TOP_ECO_SEQUENCE) ne ""} {
  set sequence [list -sequence $::env(TOP_ECO_SEQUENCE)]
  puts "eco: the setup repair makes only the moves $::env(TOP_ECO_SEQUENCE)"
}
set held_nets {}
for {set attempt 1} {1} {incr attempt} {
  # The error's text reaches only the log, so the log is copied as well.
  utl::teeStringBegin
  set failed [catch {repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 2 \
      {*}$skipped_moves {*}$sequence} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 10 || $message ne "RSZ-0074"
      || ![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $output -> net_name]} {
    error $message
  }
  set_dont_touch [get_nets $net_name]
  lappend held_nets $net_name
  puts "eco: the rebuffering could not follow the global route of $net_name (RSZ-0074), held and repaired again"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 2

# The hold repair can stop short of its margin (RSZ-0064): in run T10's
# third round it left noc_rdy's paths into u_noc_out/free_count[2] at
# -0.02 ps against 5 ps, with 249 ps of setup slack at SS, and sign-off read
# -7.0 ps at FF. Each register data pin still short of the margin gets a
# delay cell in front of it alone, where its own setup slack keeps room for
# the cell, up to four cells a pin. Each insertion is logged.
proc eco_hold_cells {hold_margin setup_margin cell room} {
  set block [ord::get_db_block]
  set inserted 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    # note the pins first: an edit leaves the path objects stale
    set short {}
    foreach path $paths {
      lappend short [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
    }
    set progress 0
    foreach {name hold} $short {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set inst [$db_pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![string match {*DF*} [$master getName]]} continue
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net isDoNotTouch]} continue
      set setup_paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
      if {![llength $setup_paths]} continue
      set setup [sta::time_sta_ui [[lindex $setup_paths 0] slack]]
      if {$setup < $setup_margin + $room} {
        puts [format "eco: hold %.2f ps at %s left, setup %.2f ps gives no room" $hold $name $setup]
        continue
      }
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name eco_hold -net_name eco_hold_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts [format "eco: hold %.2f ps, setup %.2f ps at %s, a %s in front" $hold $setup $name $cell]
      incr inserted
      set progress 1
    }
    if {!$progress} break
  }
  puts "eco: $inserted delay cells inserted in front of register data pins"
}
eco_hold_cells $hold_margin $setup_margin $::env(TOP_ECO_HOLD_CELL) $::env(TOP_ECO_HOLD_CELL_ROOM)

foreach net_name $held_nets {
  unset_dont_touch [get_nets $net_name]
}

# list every cell that was added or resized
set changed [eco_changed_insts $block $before]
eco_report_cells $changed $before $::env(REPORTS_DIR)/eco_cells.rpt
puts "eco: [llength $changed] cells added, resized or connected anew"

# An unchanged spine is written out as it came, with no route.
if {![llength $changed]} {
  global_route -end_incremental
  file copy -force $::env(RESULTS_DIR)/6_eco_base.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $::env(RESULTS_DIR)/6_eco_base_drc.rpt $::env(REPORTS_DIR)/eco_route_drc.rpt
  puts "eco: nothing to change, the base database is the result"
  exit
}

# place the new cells among the old ones
eco_legalise $block $before
eco_report_slack "after the repair" $setup_margin $hold_margin $timing_report

# Keep the wires of cells that changed only their threshold voltage and
# stayed in place, because the kit's flavours of a cell share its footprint
# and pin shapes. In run R8 the first round swapped 2,008 of its 2,508
# cells so, and routing all their nets again left 1,102 violations at the
# partitions' pins.
set route_note $before
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set old [dict get $before $name]
  set new [eco_signature $inst]
  set old_cell [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 3] {}]
  set new_cell [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $new 3] {}]
  if {[lrange $old 0 2] eq [lrange $new 0 2] && [lindex $old 3] ne [lindex $new 3]
      && $old_cell eq $new_cell} {
    dict set route_note $name [lreplace $old 3 3 [lindex $new 3]]
    incr swapped
  }
}
puts "eco: $swapped cells swapped only in threshold voltage keep their wires"

# route the new nets, the nets whose pins changed and those of moved cells
eco_route $block [eco_changed_nets $block $before_nets $route_note] $::env(RESULTS_DIR)/6_eco_base_drc.rpt

# fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# write the database for the final report and GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
