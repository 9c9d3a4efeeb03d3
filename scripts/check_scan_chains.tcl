# Scan chain check of a placed or routed database

# Usage: SCAN_ODB=build/rsq_link/results/3_place.odb SCAN_CHAINS="scan_in:scan_out" \
#          openroad -no_init -exit scripts/check_scan_chains.tcl
# SCAN_CHAINS lists each chain as INPUT_PORT:OUTPUT_PORT. Every flop of the
# design must be a scan flop on scan_en and lie on exactly one listed chain.

set failures 0

proc fail {message} {
  global failures
  puts "check_scan_chains: FAIL $message"
  incr failures
}

foreach name {SCAN_ODB SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    puts "check_scan_chains: FAIL $name is not set"
    exit 1
  }
}

# read the database
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
puts "check_scan_chains: reading $::env(SCAN_ODB)"

# collect the flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
    lappend flops $inst
  }
}
puts "check_scan_chains: [llength $flops] flops"
if {[llength $flops] == 0} {
  fail "no flop found"
}

# every flop is a scan flop with its enable on scan_en
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {![string match "SDF*" $master]} {
    fail "[$inst getName] is $master, not a scan flop"
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has SE unconnected"
    continue
  }
  # the enable may run through buffers: follow them back to the port
  set driver_name [$net getName]
  for {set hop 0} {$hop < 64} {incr hop} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      break
    }
    set buffer [$source getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set driver_name [$net getName]
  }
  if {$driver_name ne "scan_en"} {
    fail "[$inst getName] has SE from $driver_name, not scan_en"
  }
}

# follow the data from a net to the next scan input, through buffers
# A flop's QN also feeds its functional loads, so the chain goes on at the
# one SI pin among the sinks, else at the output port, else through the one
# buffer among them.
proc next_sink {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set scan_inputs {}
    set buffers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDF*" $master] && $pin eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend buffers $inst
      }
    }
    if {[llength $scan_inputs] == 1} {
      return [list flop [lindex $scan_inputs 0]]
    }
    if {[llength $scan_inputs] > 1} {
      return [list fanout "[llength $scan_inputs] scan inputs on [$net getName]"]
    }
    # of several buffers, keep the one whose output reaches a port or a scan input
    if {[llength $buffers] > 1} {
      set leading {}
      foreach buffer $buffers {
        foreach iterm [$buffer getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          set out_net [$iterm getNet]
          set reaches [expr {[llength [$out_net getBTerms]] > 0}]
          foreach sink [$out_net getITerms] {
            if {[[$sink getMTerm] getName] eq "SI"} {
              set reaches 1
            }
          }
          if {$reaches} {
            lappend leading $buffer
          }
        }
      }
      set buffers $leading
    }
    if {[llength $buffers] != 1} {
      return [list dead "[llength $buffers] buffers and no scan input on [$net getName]"]
    }
    set output ""
    foreach iterm [[lindex $buffers 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return [list dead "[[lindex $buffers 0] getName]"]
    }
    set net [$output getNet]
  }
  return [list loop ""]
}

# trace each chain from its input port to its output port
set on_chain [dict create]
foreach chain [split $::env(SCAN_CHAINS)] {
  lassign [split $chain :] in_port out_port
  set bterm [$block findBTerm $in_port]
  if {$bterm eq "NULL"} {
    fail "port $in_port not found"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    lassign [next_sink $net] kind item
    if {$kind eq "port"} {
      if {$item ne $out_port} {
        fail "chain from $in_port ends at $item, not $out_port"
      }
      break
    }
    if {$kind ne "flop"} {
      fail "chain from $in_port breaks after $length flops ($kind $item)"
      break
    }
    set name [$item getName]
    if {[dict exists $on_chain $name]} {
      fail "chain from $in_port meets $name twice"
      break
    }
    dict set on_chain $name $in_port
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain from $in_port ends at an open QN of $name"
      break
    }
  }
  puts "check_scan_chains: chain $in_port -> $out_port, $length flops"
}

# no flop is left off the chains
set missing 0
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing flops lie on no chain"
}

if {$failures > 0} {
  puts "check_scan_chains: FAIL ($failures)"
  exit 1
}
puts "check_scan_chains: PASS"
