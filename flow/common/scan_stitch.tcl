# Scan chain stitching

# Follow a pin's net back to the port that drives it, through buffers,
# inverters and clock gates. An odd number of inversions is marked with
# a trailing "~" so that such flops form a domain of their own.
proc rsq_scan_clock_root { iterm } {
  set inverted 0
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr { $inverted % 2 ? "[$bterm getName]~" : [$bterm getName] }]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      if { [string match *INV* $master_name] } {
        incr inverted
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName] ($master_name)"
    }
  }
  return "too deep"
}

# Return the functional loads of a net, looking through buffers and
# inverters. SI pins are left out because they are scan wiring.
proc rsq_scan_loads { net } {
  set loads {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if { [$term getMTerm] != "NULL" && [[$term getMTerm] getName] == "SI" } {
        continue
      }
      if { [regexp {^(BUF|HB|INV)} $master_name] } {
        set out [$inst findITerm Y]
        if { [$out getNet] != "NULL" } {
          lappend pending [$out getNet]
        }
      } else {
        lappend loads [list pin $term]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

# Find a port by bit, for buses and for single-bit ports
proc rsq_scan_port { block base index } {
  set bterm [$block findBTerm "${base}\[$index\]"]
  if { $bterm == "NULL" && $index == 0 } {
    set bterm [$block findBTerm $base]
  }
  if { $bterm == "NULL" } {
    error "scan_stitch: no port ${base}\[$index\]"
  }
  return $bterm
}

# Remove the tie cell and buffers that drove a scan output in RTL
proc rsq_scan_release_net { net } {
  while { $net != "NULL" } {
    set loads 0
    set driver "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      return
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set master_name [[$driver getMaster] getName]
      if { [regexp {^(BUF|HB)} $master_name] } {
        set next [[$driver findITerm A] getNet]
      } elseif { ![regexp {^TIE} $master_name] } {
        return
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Return the port that a block pin reaches through buffers, or ""
proc rsq_scan_block_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set inst [$term getInst]
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Order the scan units of one chain by clock leaf, so that consecutive
# flops share a clock net and see no skew on their shift path. Leaves are
# visited in serpentine bands by their centre, and the flops of a leaf by
# nearest neighbour from where the chain left the previous leaf.
proc rsq_scan_leaf_order { units die from_top from_right port_box } {
  set leaves [dict create]
  foreach unit $units {
    set net [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $unit
  }
  set core_width [expr { [$die xMax] - [$die xMin] }]
  set core_height [expr { [$die yMax] - [$die yMin] }]
  set band [expr { sqrt(2.0 * $core_width * $core_height / max([dict size $leaves], 1)) }]

  set keyed {}
  dict for {name members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      lassign [[lindex $unit 0] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    set row [expr { int(($y - [$die yMin]) / $band) }]
    if { $from_top } {
      set row [expr { -$row }]
    }
    set leftward [expr { ((abs($row) % 2) == 1) != $from_right }]
    lappend keyed [list $row [expr { $leftward ? -$x : $x }] $members]
  }

  set order {}
  if { $port_box != "NULL" } {
    set at_x [$port_box xCenter]
    set at_y [$port_box yCenter]
  } else {
    set at_x [$die xMin]
    set at_y [$die yMin]
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set left [lindex $entry 2]
    while { [llength $left] > 0 } {
      set best 0
      set best_distance -1
      set index 0
      foreach unit $left {
        lassign [[lindex $unit 0] getLocation] x y
        set distance [expr { abs($x - $at_x) + abs($y - $at_y) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$unit
      lassign [[lindex $unit end] getLocation] at_x at_y
    }
  }
  return $order
}

# Return the net that a scan input buffer drives from a port, or ""
proc rsq_scan_buffered { net } {
  set loads {}
  foreach term [$net getITerms] {
    if { [$term isInputSignal] } {
      lappend loads $term
    }
  }
  if { [llength $loads] != 1 } {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if { ![string match scan_in_buffer_* [$inst getName]] } {
    return ""
  }
  return [[$inst findITerm Y] getNet]
}

# Put a buffer between a port and the chain, at the port
proc rsq_scan_port_buffer { block name port input_net output_net } {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  if { $box != "NULL" && [$port getFirstPinPlacementStatus] != "NONE" } {
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $buffer
}

proc rsq_scan_stitch {} {
  set block [ord::get_db_block]

  # Order by location after placement, or by clock leaf once the tree is built
  set order_by location
  if { [info exists ::env(SCAN_ORDER)] } {
    set order_by $::env(SCAN_ORDER)
  }
  if { $order_by ni {location leaves} } {
    error "scan_stitch: SCAN_ORDER is $order_by, not location or leaves"
  }

  # Read the chain map
  if { ![info exists ::env(SCAN_CHAINS)] } {
    error "scan_stitch: SCAN_CHAINS is not set (pairs of chain bit and clock port)"
  }
  set chain_clock [dict create]
  foreach {bit clock} $::env(SCAN_CHAINS) {
    dict set chain_clock $bit $clock
  }
  # give each hardened block's chain a bit, in the order of the instance names
  set block_chains [dict create]
  if { [info exists ::env(SCAN_BLOCK_MASTER)] } {
    set block_names {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] == $::env(SCAN_BLOCK_MASTER) } {
        lappend block_names [$inst getName]
      }
    }
    if { [llength $block_names] == 0 } {
      error "scan_stitch: no instance of $::env(SCAN_BLOCK_MASTER)"
    }
    set bit 0
    foreach inst_name [lsort -dictionary $block_names] {
      dict set block_chains $bit [list $inst_name $::env(SCAN_BLOCK_CLOCK)]
      incr bit
    }
  }
  set sync_patterns {*sync_q*}
  if { [info exists ::env(SCAN_SYNC_PATTERNS)] } {
    set sync_patterns $::env(SCAN_SYNC_PATTERNS)
  }
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
  if { [info exists ::env(SCAN_CHAIN_FILE)] } {
    set chain_file $::env(SCAN_CHAIN_FILE)
  }

  # Group scan flops by clock domain
  set domains [dict create]
  set clock_roots [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if { $clock_net != "NULL" && [dict exists $clock_roots [$clock_net getName]] } {
      set root [dict get $clock_roots [$clock_net getName]]
    } else {
      set root [rsq_scan_clock_root $clock_pin]
      if { $clock_net != "NULL" } {
        dict set clock_roots [$clock_net getName] $root
      }
    }
    dict lappend domains $root $inst
  }
  set domain_of [dict create]
  dict for {root insts} $domains {
    set bits {}
    dict for {bit clock} $chain_clock {
      if { $clock == $root } {
        lappend bits $bit
      }
    }
    if { [llength $bits] != 1 } {
      foreach inst [lrange $insts 0 9] {
        puts "scan_stitch:   [$inst getName]"
      }
      error "scan_stitch: [llength $insts] scan flops clocked from $root, which has [llength $bits] chains in SCAN_CHAINS"
    }
    puts "scan_stitch: domain $root has [llength $insts] scan flops, chain $bits"
  }

  # Tie each synchroniser stage to the stage it feeds, so that a chain
  # never ends on a first stage and the first stage's QN reaches only
  # the next stage.
  set successor [dict create]
  set has_predecessor [dict create]
  dict for {root insts} $domains {
    foreach inst $insts {
      set name [$inst getName]
      set matched 0
      foreach pattern $sync_patterns {
        if { [string match $pattern $name] } {
          set matched 1
        }
      }
      if { !$matched } {
        continue
      }
      set loads [rsq_scan_loads [[$inst findITerm QN] getNet]]
      if { [llength $loads] != 1 || [lindex $loads 0 0] != "pin" } {
        continue
      }
      set load [lindex $loads 0 1]
      set next [$load getInst]
      if { [[$load getMTerm] getName] == "D" && [string match SDFH* [[$next getMaster] getName]]
           && [lsearch -exact $insts $next] >= 0 } {
        dict set successor $name $next
        dict set has_predecessor [$next getName] 1
      }
    }
  }
  puts "scan_stitch: [dict size $successor] synchroniser stages kept ahead of their next stage"

  # Order by serpentine rows, starting at the corner nearest scan_in
  set die [$block getCoreArea]
  set core_width [expr { [$die xMax] - [$die xMin] }]
  set core_height [expr { [$die yMax] - [$die yMin] }]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set orders [dict create]
  dict for {root insts} $domains {
    set bit [lindex [dict keys [dict filter $chain_clock value $root]] 0]
    set units {}
    foreach inst $insts {
      if { [dict exists $has_predecessor [$inst getName]] } {
        continue
      }
      set unit [list $inst]
      set current $inst
      while { [dict exists $successor [$current getName]] } {
        set current [dict get $successor [$current getName]]
        lappend unit $current
      }
      lappend units $unit
    }
    set count [llength $units]
    set band [expr { sqrt(2.0 * $core_width * $core_height / max($count, 1)) }]
    set band [expr { max($row_height, int($band / $row_height) * $row_height) }]

    set port [rsq_scan_port $block scan_in $bit]
    set port_box [$port getBBox]
    set from_top 0
    set from_right 0
    if { $port_box != "NULL" && [$port getFirstPinPlacementStatus] != "NONE" } {
      set from_top [expr { [$port_box yCenter] > [$die yMin] + $core_height / 2 }]
      set from_right [expr { [$port_box xCenter] > [$die xMin] + $core_width / 2 }]
    }

    if { $order_by == "leaves" } {
      dict set orders $bit [rsq_scan_leaf_order $units $die $from_top $from_right $port_box]
      continue
    }

    set keyed {}
    foreach unit $units {
      lassign [[lindex $unit 0] getLocation] x y
      set row [expr { int(($y - [$die yMin]) / $band) }]
      if { $from_top } {
        set row [expr { -$row }]
      }
      set leftward [expr { ((abs($row) % 2) == 1) != $from_right }]
      set key [expr { $leftward ? -$x : $x }]
      lappend keyed [list $row $key $unit]
    }
    set sorted [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set order {}
    foreach entry $sorted {
      lappend order {*}[lindex $entry 2]
    }
    dict set orders $bit $order
  }

  # Stitch QN to the next SI, from scan_in to scan_out
  set lines [list "# chain position instance clock"]
  dict for {bit order} $orders {
    set clock [dict get $chain_clock $bit]
    # Drive the chain from a buffer at scan_in, so that the port meets no logic
    set in_port [rsq_scan_port $block scan_in $bit]
    set port_net [$in_port getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $port_net
    }
    set net [rsq_scan_buffered $port_net]
    if { $net == "" } {
      set net [odb::dbNet_create $block scan_in_chain_$bit]
      rsq_scan_port_buffer $block scan_in_buffer_$bit $in_port $port_net $net
    }

    set length 0
    set wire 0
    set previous ""
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      if { $old != "NULL" } {
        lappend old_nets $old
      }
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      lappend lines "$bit $length [string map {\\ {}} [$inst getName]] $clock"
      if { $previous != "" } {
        lassign [$inst getLocation] x y
        lassign [$previous getLocation] px py
        set wire [expr { $wire + abs($x - $px) + abs($y - $py) }]
      }
      set previous $inst
      incr length
    }

    # Drive scan_out from a buffer too, kept across a second stitch
    set out_port [rsq_scan_port $block scan_out $bit]
    set old [$out_port getNet]
    set out_buffer [$block findInst scan_out_buffer_$bit]
    if { $out_buffer != "NULL" && $old != "NULL" && [[$out_buffer findITerm Y] getNet] == $old } {
      set feed [[$out_buffer findITerm A] getNet]
      [$out_buffer findITerm A] disconnect
      lappend old_nets $feed
      [$out_buffer findITerm A] connect $net
    } else {
      if { $old != "NULL" } {
        $out_port disconnect
        rsq_scan_release_net $old
      }
      set port_net [odb::dbNet_create $block scan_out_port_$bit]
      $out_port connect $port_net
      rsq_scan_port_buffer $block scan_out_buffer_$bit $out_port $net $port_net
    }

    # Remove the buffers of the previous stitch that now drive nothing
    foreach old [lsort -unique $old_nets] {
      rsq_scan_release_net $old
    }
    set last [lindex $order end]
    if { [dict exists $successor [$last getName]] } {
      error "scan_stitch: chain $bit ends on synchroniser stage [$last getName]"
    }
    puts [format "scan_stitch: chain %s on %s: %d flops, %.0f um between flops" \
      $bit $clock $length [expr { $wire / double([$block getDbUnitsPerMicron]) }]]
  }

  # Check the chains that pass through hardened blocks
  dict for {bit entry} $block_chains {
    lassign $entry inst_name clock
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      error "scan_stitch: no block instance $inst_name for chain $bit"
    }
    set in_port [rsq_scan_port $block scan_in $bit]
    set out_port [rsq_scan_port $block scan_out $bit]
    set block_in [$inst findITerm scan_in]
    set block_out [$inst findITerm scan_out]
    if { [rsq_scan_block_source $block_in] != [$in_port getName] } {
      set old [$block_in getNet]
      $block_in disconnect
      if { $old != "NULL" } {
        rsq_scan_release_net $old
      }
      if { [$in_port getNet] == "NULL" } {
        set net [odb::dbNet_create $block [$in_port getName]]
        $in_port connect $net
      }
      $block_in connect [$in_port getNet]
      puts "scan_stitch: connected [$in_port getName] to $inst_name/scan_in"
    }
    set out_net [$block_out getNet]
    set reached 0
    if { $out_net != "NULL" } {
      foreach load [rsq_scan_loads $out_net] {
        lassign $load kind term
        if { $kind == "port" && [$term getName] == [$out_port getName] } {
          set reached 1
        }
      }
    }
    if { !$reached } {
      if { $out_net == "NULL" } {
        set out_net [odb::dbNet_create $block "${inst_name}_scan_out"]
        $block_out connect $out_net
      }
      set old [$out_port getNet]
      if { $old != "NULL" } {
        $out_port disconnect
        rsq_scan_release_net $old
      }
      $out_port connect $out_net
      puts "scan_stitch: connected $inst_name/scan_out to [$out_port getName]"
    }
    lappend lines "$bit block $inst_name $clock [[$inst getMaster] getName]"
    puts "scan_stitch: chain $bit passes through $inst_name"
  }

  # Write the chain order for the shift simulation
  file mkdir [file dirname $chain_file]
  set channel [open $chain_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "scan_stitch: chain order written to $chain_file"
}

rsq_scan_stitch
