# Link partition timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set_dont_use $::env(DONT_USE_CELLS)

# read the constraints against the built tree
set ::clock_tree_built 1
source $::env(LINK_SDC_FILE)

# Read sign-off's parasitics when they are given, else extract them here.
# One set of rules serves both corners.
set spef_dir [expr {[info exists ::env(LINK_ECO_SPEF_DIR)] ? $::env(LINK_ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_base.spef
  read_spef -corner slow $::env(OBJECTS_DIR)/eco_base.spef
  read_spef -corner fast $::env(OBJECTS_DIR)/eco_base.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# note each cell's place and size before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Put delay cells in front of the endpoints still short of hold. Only these
# cells and their nets change. A full repair_timing here resized cells all
# over the block, and the detailed route of that stopped with 455,000
# violations (run L3).
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(LINK_FLOW_DIR)/hold_delay.tcl
set inserted [link_hold_delay_cells eco {} $::env(LINK_ECO_HOLD_MARGIN)]
puts "eco: $inserted delay cells put in front of endpoints short of hold"

# Legalise with the old cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] x y master
    if {[[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# take the wires off every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] eq [list $x $y $master]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# and off the nets that the router left with a marker
set drc_report $::env(RESULTS_DIR)/6_eco_base_drc.rpt
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  close $channel
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

# route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# write the database for the final report and GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
