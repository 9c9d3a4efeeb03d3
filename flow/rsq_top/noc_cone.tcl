# Place the enable logic of each NoC output register beside it, after global
# placement
#
# Each NoC output register loads out_free ? out_wide : value, which
# synthesis maps to two gates: an AO21 at the D pin takes the register's own
# value and the complement of out_free, and behind it an OA211 takes out_free
# and the queue's head word. With the registers fixed beside their pins
# (noc_place.tcl), the global placer still put the OA211 among the queue's
# entries, up to 90 um south (u_noc_out/g_out[1].value[27] at y = 572.7 um,
# its OA211 at 481.9 um, run T10's first placement), so noc_rdy's paths
# crossed the queue twice again, through a wire buffer, and read +1.0 ps at
# placement with ideal clocks, no better than R2's placement (+1.3 ps).
#
# This step moves the gate that drives each register's D pin, and every gate
# behind it that drives only that gate, to the register's side. The queue's
# head word then reaches them over a register-to-register path of a whole
# cycle, and out_free over the band. Detailed placement legalises them.

set block [ord::get_db_block]

proc noc_cone_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  if {[llength [$net getBTerms]]} {
    return ""
  }
  return [list $driver $loads]
}

proc noc_cone_logic {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![string match SDF* $master] && ![string match DFF* $master]
                && ![string match ICG* $master] && [[$inst getMaster] getType] eq "CORE"}]
}

set moved 0
set registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_noc_out/g_out\[\d+\]\.value\[\d+\]} $name]} continue
  set d [$inst findITerm D]
  if {$d eq "NULL"} {
    error "noc_cone: $name has no D pin"
  }
  incr registers
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  lassign [noc_cone_driver $d] first loads
  if {$first eq "" || $loads != 1 || ![noc_cone_logic $first]} continue
  set cone [list $first]
  foreach term [$first getITerms] {
    if {![$term isInputSignal]} continue
    lassign [noc_cone_driver $term] behind loads
    if {$behind ne "" && $loads == 1 && [noc_cone_logic $behind]} {
      lappend cone $behind
    }
  }
  foreach gate $cone {
    if {[$gate isFixed]} continue
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved
  }
}
if {$registers != 544} {
  error "noc_cone: found $registers NoC output registers, expected 544"
}
puts "noc_cone: moved $moved gates beside the $registers NoC output registers"
