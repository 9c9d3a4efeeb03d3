#!/usr/bin/env bash
# Deliberate test bug: broken scan chain link
# Ties the scan input of the partition's 1,800th scan flop to 0 in a copy of
# its netlist, so every partition chain loses the flops behind it and
# check-scan-shift must fail.
set -eu -o pipefail

netlist=$1
flop=1800

# Tie the flop's SI pin to 0
awk -v flop="$flop" '
  /^ SDFH/ { count++ }
  count == flop && !done && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")
    done = 1
    print "scan_chain_break: " FILENAME " scan flop " flop " has SI tied to 0" > "/dev/stderr"
  }
  { print }
  END { exit !done }' "$netlist" >"$netlist.broken"
mv "$netlist.broken" "$netlist"
