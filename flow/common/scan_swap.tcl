# Scan flop replacement

# Replace every DFFHQN flop by the SDFH scan flop of the same size and Vt.
# SE goes to the scan enable port and SI loops back to the flop's own QN,
# which keeps the netlist legal until the chains are stitched after
# global placement. Flops that cannot become scan flops stop the flow,
# unless their names match SCAN_EXEMPT. Its default keeps the reset
# synchronisers out, whose flops have an asynchronous reset and are
# bypassed in test mode.
proc rsq_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_port scan_en
  if { [info exists ::env(SCAN_ENABLE_PORT)] } {
    set enable_port $::env(SCAN_ENABLE_PORT)
  }
  set exempt_patterns {*sync_q*}
  if { [info exists ::env(SCAN_EXEMPT)] } {
    set exempt_patterns $::env(SCAN_EXEMPT)
  }

  # Find the scan enable net
  set enable_bterm [$block findBTerm $enable_port]
  if { $enable_bterm == "NULL" } {
    error "scan_swap: no port $enable_port"
  }
  set enable_net [$enable_bterm getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_bterm connect $enable_net
  }

  # Sort the sequential cells
  set to_swap {}
  set already_scan 0
  set exempt {}
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if { [regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master_name] } {
      lappend to_swap $inst
    } elseif { [string match SDFH* $master_name] } {
      incr already_scan
    } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
      set matched 0
      foreach pattern $exempt_patterns {
        if { [string match $pattern $name] } {
          set matched 1
        }
      }
      if { $matched } {
        lappend exempt "$name ($master_name)"
      } else {
        lappend refused "$name ($master_name)"
      }
    }
  }

  # Stop on flops without a scan twin
  if { [llength $refused] > 0 } {
    foreach line $refused {
      puts "scan_swap: no scan replacement for $line"
    }
    error "scan_swap: [llength $refused] non-scan flops cannot be replaced"
  }

  # Replace each flop in place
  set counts [dict create]
  foreach inst $to_swap {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt
    set scan_master_name SDFHx${size}_ASAP7_75t_$vt
    set scan_master [$db findMaster $scan_master_name]
    if { $scan_master == "NULL" } {
      error "scan_swap: master $scan_master_name is not loaded"
    }

    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if { $module != "NULL" && $module != [$block getTopModule] } {
      $module addInst $scan_inst
    }
    if { $status != "NONE" && $status != "UNPLACED" } {
      $scan_inst setOrient $orient
      $scan_inst setLocation [lindex $location 0] [lindex $location 1]
      $scan_inst setPlacementStatus $status
    }

    # Keep QN on a net even when nothing reads it, since SI needs one
    set qn_net [dict get $nets QN]
    if { $qn_net == "NULL" } {
      set qn_net [odb::dbNet_create $block "${name}_scan_qn"]
      dict set nets QN $qn_net
    }
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if { $net != "NULL" } {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $qn_net
    dict incr counts "$master_name -> $scan_master_name"
  }

  # Report counts
  puts "scan_swap: [llength $to_swap] flops replaced, $already_scan already scan flops"
  dict for {change count} $counts {
    puts [format "scan_swap:   %6d  %s" $count $change]
  }
  foreach line $exempt {
    puts "scan_swap: kept as a non-scan flop: $line"
  }
  puts "scan_swap: [llength $exempt] flops kept out of scan by SCAN_EXEMPT"
}

rsq_scan_swap
