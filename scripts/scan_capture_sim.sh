#!/usr/bin/env bash
# Scan capture simulation
set -u -o pipefail

fail() {
  echo "scan_capture_sim: $*"
  echo "scan_capture_sim: FAIL"
  exit 1
}

usage() {
  echo "usage: CAPTURE_TOP=MODULE CAPTURE_NETLISTS=\"FILE...\" CAPTURE_CHAIN_FILE=FILE" \
    "[CAPTURE_BLOCK_CHAINS=\"MODULE=FILE...\"] [CAPTURE_PATTERNS=N] [CAPTURE_TIMEOUT=SECONDS]" \
    "[CAPTURE_WORK=DIR] $0" >&2
  fail "CAPTURE_TOP, CAPTURE_NETLISTS and CAPTURE_CHAIN_FILE must be set"
}

root=$(cd "$(dirname "$0")/.." && pwd)
name=scan_capture_sim
source "$root/scripts/scan_sim_common.sh" || fail "cannot read $root/scripts/scan_sim_common.sh"
scan_read_environment CAPTURE "$root/build/scan_capture"
patterns=${CAPTURE_PATTERNS:-4}
time_limit=${CAPTURE_TIMEOUT:-10800}
[[ $patterns =~ ^[1-9][0-9]*$ ]] || fail "CAPTURE_PATTERNS is $patterns, not a count of one or more"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "CAPTURE_TIMEOUT is $time_limit, not a number of seconds"

# Check inputs and tools
[ -x /usr/bin/time ] || fail "/usr/bin/time is not installed"
scan_check_inputs CAPTURE_BLOCK_CHAINS iverilog vvp yosys awk timeout
echo "scan_capture_sim: $(iverilog -V 2>&1 | head -1)"

# Trace the chains and list the flop at each position
# A fault in the trace leaves no flop to name, so it ends the run before the long simulation.
scan_trace_chains positions
[ "$trace_failures" -eq 0 ] || fail "$trace_failures faults in the netlist trace (see $work/trace.txt)"

# Build and check the cell models
# Merging the yosys flop models' second state register and repeated
# inverters takes about 30% off Icarus's time and changes no function.
scan_cell_models "opt_merge; opt_clean -purge"

# Write the chain table
# Icarus takes no unpacked array parameter, so the table is held in variables.
list() {
  awk -v field="$1" '{ printf "%s%s", (NR > 1 ? ", " : ""), $field }' <<<"$summary"
}
{
  echo "localparam int CHAINS = $chains;"
  echo "localparam int WIDTH = $width;"
  echo "localparam int MAX_LENGTH = $(awk '$2 > max { max = $2 } END { print max + 0 }' <<<"$summary");"
  echo "localparam int PATTERNS = $patterns;"
  echo "int chain_bit [CHAINS] = '{$(list 1)};"
  echo "int chain_length [CHAINS] = '{$(list 2)};"
  echo "bit chain_invert [CHAINS] = '{$(list 3)};"
} >"$work/scan_capture_chains.svh"

# Read the top's inputs
inputs=$(awk -v top="$top" '
  $1 == "module" { inside = ($2 == top || index($2, top "(") == 1); next }
  inside && $1 == "input" {
    port = $NF
    sub(/;$/, "", port)
    if (NF > 3 || (NF == 3 && $2 !~ /^\[[0-9]+:[0-9]+\]$/) || port !~ /^[A-Za-z_][A-Za-z0-9_]*$/) {
      print "unparsed " $0
    } else {
      print port
    }
  }
  inside && $1 == "endmodule" { exit }' "${netlists[@]}" | sort -u)
[ -n "$inputs" ] || fail "found no input port of $top"
unparsed=$(grep "^unparsed " <<<"$inputs")
[ -z "$unparsed" ] || fail "cannot read the port declaration ${unparsed#unparsed }"

# Connect clocks, scan and test ports, resets high and every other input low
clocks=$(awk '{ print $4 }' <<<"$summary" | sort -u)
connections=""
for clock in $clocks; do
  grep -qx "$clock" <<<"$inputs" || fail "chain clock $clock is no input of $top"
  connections+=".$clock(clock), "
  echo "scan_capture_sim: clocking $clock"
done
for port in scan_en test_mode scan_in; do
  grep -qx "$port" <<<"$inputs" || fail "$top has no input $port"
done
zeros=0
for port in $inputs; do
  if grep -qx "$port" <<<"$clocks"; then
    continue
  elif [[ $port =~ ^(scan_en|scan_in)$ ]]; then
    connections+=".$port($port), "
  elif [ "$port" = test_mode ]; then
    connections+=".test_mode(1'b1), "
    echo "scan_capture_sim: holding test_mode high"
  elif [[ $port =~ (rst_n|resetn)$ ]]; then
    connections+=".$port('1), "
    echo "scan_capture_sim: holding $port high"
  else
    connections+=".$port('0), "
    zeros=$((zeros + 1))
  fi
done
echo "scan_capture_sim: holding $zeros other inputs at 0"
echo "$top u_dut (${connections}.scan_out(scan_out));" >"$work/scan_capture_dut.svh"

# Compile
echo "scan_capture_sim: compiling with Icarus"
rm -f "$work/scan_capture.vvp"
/usr/bin/time -f "%e %M" -o "$work/compile.time" \
  iverilog -g2012 -s scan_capture_tb -I"$work" -o "$work/scan_capture.vvp" \
  "${models[@]}" "$root/scripts/scan_capture_tb.sv" "$cells" "$stubs" "${netlists[@]}" \
  >"$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -f "$work/scan_capture.vvp" ] \
  || { tail -20 "$work/compile.log"; fail "Icarus did not build the testbench (see $work/compile.log)"; }
read -r seconds memory < <(tail -1 "$work/compile.time")
echo "scan_capture_sim: compiled in ${seconds} s, peak $((memory / 1024)) MB"

# Load, capture and unload
echo "scan_capture_sim: simulating $patterns patterns, stopping after $time_limit s"
/usr/bin/time -f "%e %M" -o "$work/simulation.time" timeout "$time_limit" vvp -n "$work/scan_capture.vvp" \
  | tee "$work/capture.log" | grep --line-buffered -v "^scan_capture_tb: unknown "
status=${PIPESTATUS[0]}
read -r seconds memory < <(tail -1 "$work/simulation.time")
echo "scan_capture_sim: simulated in ${seconds} s, peak $((memory / 1024)) MB"
[ "$status" -ne 124 ] || fail "the simulation ran past $time_limit s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q "^scan_capture_tb: RESULT " "$work/capture.log" || fail "the testbench did not finish"
grep -q "flush: chain .* FAIL" "$work/capture.log" \
  && echo "scan_capture_sim: a chain unloaded its flush pattern with unknown or wrong bits, so it is broken"

# Name the flops that captured an unknown, by block instance and by name
# stem (the name within its block, without bit indices)
instances=$(awk '$2 == "block" { printf "%s ", $3 }' "$chain_file")
awk -v limit=20 -v top="$top" -v instances="$instances" '
  FILENAME ~ /trace\.txt$/ {
    if ($1 == "position") {
      flop[$2, $3] = $4
    }
    next
  }
  $2 != "unknown" {
    next
  }
  {
    total++
    name = flop[$4, $5]
    if (name == "") {
      name = "(chain " $4 " position " $5 ")"
    }
    if (total <= limit) {
      print "flop pattern " $3 ", chain " $4 ", position " $5 ": " name " (" $6 ")"
    }
    group = (index(name, "/") > 0) ? substr(name, 1, index(name, "/") - 1) : top
    stem = name
    if (index(" " instances, " " group " ") > 0) {
      stem = substr(stem, length(group) + 2)
    }
    sub(/\$.*$/, "", stem)
    gsub(/\[[0-9]+\]/, "", stem)
    groups[group]++
    stems[stem]++
    flops[name] = 1
  }
  END {
    for (group in groups) {
      print "group " groups[group] " " group
    }
    for (stem in stems) {
      print "stem " stems[stem] " " stem
    }
    count = 0
    for (name in flops) {
      count++
    }
    print "total " total + 0 " " count
  }' "$work/trace.txt" "$work/capture.log" >"$work/unknown.txt" || fail "cannot read $work/capture.log"

# Report
read -r _ unknown_bits unknown_flops < <(grep "^total " "$work/unknown.txt")
if [ "$unknown_bits" -gt 0 ]; then
  echo "scan_capture_sim: $unknown_bits unknown bits from $unknown_flops flops reached the scan outputs"
  sed -n 's/^flop /scan_capture_sim: unknown from /p' "$work/unknown.txt"
  [ "$unknown_bits" -le 20 ] || echo "scan_capture_sim: first 20 of $unknown_bits bits named"
  awk '$1 == "group" { print $2, $3 }' "$work/unknown.txt" | sort -k2 \
    | while read -r count group; do echo "scan_capture_sim: $count unknown bits under $group"; done
  awk '$1 == "stem" { print $2, $3 }' "$work/unknown.txt" | sort -k1,1nr -k2 | head -20 \
    | while read -r count stem; do echo "scan_capture_sim: $count unknown bits in $stem"; done
fi
echo "FIGURE capture_unknown_bits $unknown_bits"
grep -q "^scan_capture_tb: RESULT PASS" "$work/capture.log" && [ "$unknown_bits" -eq 0 ] || fail "see $work"
echo "scan_capture_sim: PASS"
