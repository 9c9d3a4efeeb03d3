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

# a buffer that the removal below may take out
proc noc_cone_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]
                && ![$inst isDoNotTouch]}]
}

# The gate behind a cone gate's input, through any chain of buffers with one
# load each, which the removal below takes out. In the release run R3 the
# timing-driven global placer had put buffers between OA211 and AO21 gates
# (101 buffers on the same placement, counted by this walk); this step then
# moved such a buffer in place of its OA211, which stayed up to 114 um south
# (u_noc_out/g_out[4].value[11], its OA211 at y = 454.4 um, the register at
# 568.6 um), and noc_rdy's paths through it missed setup by 35.4 ps at
# sign-off's extraction of the clock ECO's database. On R3's floorplan,
# noc_rdy's worst path into an output register went from +26.4 ps to more
# than +50 ps at placement, clocks ideal.
proc noc_cone_behind {term} {
  lassign [noc_cone_driver $term] behind loads
  while {$behind ne "" && $loads == 1 && [noc_cone_buffer $behind]} {
    set input ""
    foreach pin [$behind getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq ""} {
      return ""
    }
    lassign [noc_cone_driver $input] behind loads
    incr ::noc_cone_through
  }
  if {$behind ne "" && $loads == 1 && [noc_cone_logic $behind]} {
    return $behind
  }
  return ""
}

set moved 0
set registers 0
set moved_gates {}
set ::noc_cone_through 0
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
  set first [noc_cone_behind $d]
  if {$first eq ""} continue
  set cone [list $first]
  foreach term [$first getITerms] {
    if {![$term isInputSignal]} continue
    set behind [noc_cone_behind $term]
    if {$behind ne ""} {
      lappend cone $behind
    }
  }
  foreach gate $cone {
    if {[$gate isFixed]} continue
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend moved_gates $gate
    incr moved
  }
}
if {$registers != 544} {
  error "noc_cone: found $registers NoC output registers, expected 544"
}
puts "noc_cone: moved $moved gates beside the $registers NoC output registers, through $::noc_cone_through buffers"

# The timing-driven global placer buffered the nets into the moved gates
# where their loads stood among the queue's entries, and its trees stay
# there. In run T10 out_free's last buffer stood at y = 464.1 um and drove
# eight OA211 gates beside their registers at y = 571 to 575 um, through
# 39.3 ps of wire at SS; the path ran 95 um south of the OR gate and back
# (noc_rdy to g_out[2].value[38], -10.1 ps at sign-off). So every buffer in
# front of a moved gate, and every buffer behind it up to the first logic
# gate, is removed. A buffer on a port's net, fixed, or held with dont_touch
# stays (noc_cone_buffer, above).

# the input net of a one-input cell
proc noc_cone_input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

set buffers [dict create]
set visited [dict create]
set frontier $moved_gates
while {[llength $frontier]} {
  set next {}
  foreach gate $frontier {
    foreach term [$gate getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {![noc_cone_buffer $inst]} continue
        set input_net [noc_cone_input_net $inst]
        if {$input_net eq "NULL" || [llength [$input_net getBTerms]] || [$input_net isDoNotTouch]} continue
        if {![dict exists $buffers [$inst getName]]} {
          dict set buffers [$inst getName] $inst
          lappend next $inst
        }
      }
    }
  }
  set frontier $next
}
# the timing network's object of a database name
proc noc_cone_sta {kind name} {
  set object [sta::find_$kind $name]
  if {$object eq "NULL" || $object eq ""} {
    error "noc_cone: no $kind $name in the timing network"
  }
  return $object
}

set removed [dict size $buffers]
if {$removed} {
  set cells {}
  dict for {name inst} $buffers {
    lappend cells [noc_cone_sta instance $name]
  }
  remove_buffers {*}$cells
}
puts "noc_cone: removed $removed buffers in front of the moved gates"

# Build the trees of the nets that now fan out to many moved gates
# (out_free and its complement, 544 loads and more) by recursive bisection
# of their loads: the loads are split along the longer side of their
# bounding box into groups of at most $noc_cone_leaf, each driven by a
# buffer at its centre of gravity, and the buffers' inputs are split the
# same way until the driver has at most $noc_cone_leaf loads. In the band
# of 34 rows the leaves span a few um, so each level but the first drives
# short wires. The resizer sizes the buffers in the repairs that follow.
set noc_cone_leaf 16
set noc_cone_leaf_cell BUFx4f_ASAP7_75t_L
set noc_cone_trunk_cell BUFx12f_ASAP7_75t_L

proc noc_cone_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# split a list of {x y iterm} into groups of at most $size
proc noc_cone_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  # halve at a multiple of the group size, so that the groups stay full
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  concat [noc_cone_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [noc_cone_split [lrange $sorted $half end] $size]
}

set block [ord::get_db_block]
set tree_nets {}
foreach gate $moved_gates {
  foreach term [$gate getITerms] {
    if {![$term isInputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch -exact $tree_nets $net] >= 0} continue
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 4 * $noc_cone_leaf} {
      lappend tree_nets $net
    }
  }
}
set inserted 0
foreach net $tree_nets {
  set name [$net getName]
  set level 0
  while {1} {
    set items {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lappend items [list {*}[noc_cone_pin_xy $pin] $pin]
      }
    }
    if {[llength $items] <= $noc_cone_leaf} break
    set cell [expr {$level ? $noc_cone_trunk_cell : $noc_cone_leaf_cell}]
    foreach group [noc_cone_split $items $noc_cone_leaf] {
      set x 0
      set y 0
      set pins {}
      foreach item $group {
        lassign $item px py pin
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        lappend pins [noc_cone_sta pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      }
      set count [llength $group]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -net [noc_cone_sta net $name] -load_pins $pins \
        -buffer_name noc_tree -net_name noc_tree_net -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
      incr inserted
    }
    incr level
  }
  puts "noc_cone: $name fans out through a tree of $level levels"
}
puts "noc_cone: inserted $inserted buffers in [llength $tree_nets] nets"
