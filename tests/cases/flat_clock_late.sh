#!/usr/bin/env bash
# Deliberate test bug: late clock route to one partition
# Multiplies the resistance of the top's clock net into u_link3 by 100 in
# copies of the top's parasitics, which makes every core_clk sink of that
# instance later, so the flat core clock spread must exceed 100 ps at SS.
set -eu -o pipefail

net='link_clk\[3\]'
factor=100

for spef in "$@"; do
  # Scale the RES values of the net's D_NET
  awk -v net="$net" -v factor="$factor" '
    $1 == "*NAME_MAP" { mapping = 1 }
    mapping && $2 == net { id = $1 }
    $1 == "*D_NET" { inside = ($2 == id); section = "" }
    inside && /^\*(CONN|CAP|RES)/ { section = $1 }
    inside && $1 == "*END" { inside = 0 }
    inside && section == "*RES" && NF == 4 && $1 ~ /^[0-9]+$/ {
      $4 = $4 * factor
      scaled++
    }
    { print }
    END {
      printf "flat_clock_late: %s: %d resistances of %s (%s) scaled by %d\n", FILENAME, scaled, net, id, factor > "/dev/stderr"
      exit !(scaled > 0)
    }' "$spef" >"$spef.late"
  mv "$spef.late" "$spef"
done
