# Reset tree ECO on the routed spine
#
# The spine's reset register spine_rst_n drives each partition's rst_n pin
# through a tree of buffers and inverters that the flow built in the slow
# and middle threshold voltages. The top's own timing sees that pin through
# the partition's Liberty view, and there it passed in run R8. Flat timing
# across both levels on sign-off's extraction of the same database read the
# path into u_link1/rst_q_n at -8.65 ps at SS (u_link0's at +15.74 ps), the
# only flat miss. This stage swaps every buffer and inverter of that tree to
# the SLVT flavour in place. A flavour keeps the cell's footprint and pins,
# so no cell moves, no wire changes and no route runs; flat timing after the
# stage judges the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
source $::env(RSQ_ROOT)/flow/common/eco_util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set before [eco_note_insts $block]

set root [$block findInst {spine_rst_n$_DFF_P_}]
if {$root eq "NULL"} {
  error "reset_eco: no reset register spine_rst_n\$_DFF_P_"
}

# Walk from the register's outputs through single-input cells to the pins
# of the partitions; any other cell ends a branch and is reported.
set nets {}
foreach term [$root getITerms] {
  if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
    lappend nets [$term getNet]
  }
}
set swapped 0
set kept 0
set registers 0
set ends {}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ends "[$inst getName]/[[$term getMTerm] getName]"
      continue
    }
    set name [$master getName]
    if {[string match *DF* $name]} {
      incr registers
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      puts "reset_eco: the tree ends at [$inst getName] ($name), left as it is"
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
      set target [$db findMaster ${stem}SL]
      if {$target eq "NULL"} {
        error "reset_eco: no SLVT flavour of $name"
      }
      $inst swapMaster $target
      puts "reset_eco: [$inst getName] $name to [$target getName]"
      incr swapped
    } else {
      incr kept
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
puts "reset_eco: $swapped cells swapped to SLVT, $kept already SLVT, $registers register pins and [llength $ends] partition pins reached: [lsort $ends]"
if {[llength $ends] != 8} {
  error "reset_eco: the tree reaches [llength $ends] partition pins, not 8"
}

# Only masters may differ, and only in their flavour.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "reset_eco: $name is new"
  }
  set old [dict get $before $name]
  set new [eco_signature $inst]
  if {[lrange $old 0 2] ne [lrange $new 0 2] || [lindex $old 4] ne [lindex $new 4]
      || [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $old 3] {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $new 3] {}]} {
    error "reset_eco: $name changed more than its flavour"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_eco_base_drc.rpt $::env(REPORTS_DIR)/eco_route_drc.rpt
