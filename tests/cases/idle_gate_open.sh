#!/usr/bin/env bash
# Deliberate test bug: partition datapath clock gate held open
# Ties the enable of the partition's datapath clock gate high in a copy of
# its netlist, so the datapath clock runs in the idle run as in the workload
# and check-idle-power must fail.
set -eu -o pipefail

netlist=$1

# Tie the gate's ENA pin high
awk '
  /^ ICG/ { inside = index($0, "\\u_datapath_gate/u_icg ") > 0 }
  inside && !done && /\.ENA\(/ {
    sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)")
    done = 1
    print "idle_gate_open: " FILENAME " datapath gate enable tied high" > "/dev/stderr"
  }
  { print }
  END { exit !done }' "$netlist" >"$netlist.open"
mv "$netlist.open" "$netlist"
