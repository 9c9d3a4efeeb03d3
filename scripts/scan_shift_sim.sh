#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail

fail() {
  echo "scan_shift_sim: $*"
  echo "scan_shift_sim: FAIL"
  exit 1
}

usage() {
  echo "usage: SHIFT_TOP=MODULE SHIFT_NETLISTS=\"FILE...\" SHIFT_CHAIN_FILE=FILE" \
    "[SHIFT_BLOCK_CHAINS=\"MODULE=FILE...\"] [SHIFT_WORK=DIR] $0" >&2
  fail "SHIFT_TOP, SHIFT_NETLISTS and SHIFT_CHAIN_FILE must be set"
}

root=$(cd "$(dirname "$0")/.." && pwd)
name=scan_shift_sim
source "$root/scripts/scan_sim_common.sh" || fail "cannot read $root/scripts/scan_sim_common.sh"
scan_read_environment SHIFT "$root/build/scan_sim"

# Check inputs and tools
scan_check_inputs SHIFT_BLOCK_CHAINS verilator yosys awk

# Trace the chains
scan_trace_chains

# Build and check the cell models
scan_cell_models

# Write the chain table and the design instance
{
  echo "localparam int CHAINS = $chains;"
  echo "localparam int WIDTH = $width;"
  echo "localparam int MAX_LENGTH = $(awk '$2 > max { max = $2 } END { print max + 0 }' <<<"$summary");"
  echo "localparam int CHAIN_BIT [CHAINS] = '{$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $1 }' <<<"$summary")};"
  echo "localparam int CHAIN_LENGTH [CHAINS] = '{$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $2 }' <<<"$summary")};"
  echo "localparam bit CHAIN_INVERT [CHAINS] = '{$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $3 }' <<<"$summary")};"
} >"$work/scan_shift_chains.svh"

# Hold the resets inactive
resets=$(awk -v top="$top" '
  $1 == "module" { inside = ($2 == top || index($2, top "(") == 1) }
  inside && $1 == "input" && $NF ~ /(rst_n|resetn);$/ { sub(/;$/, "", $NF); print $NF }
  inside && $1 == "endmodule" { exit }' "${netlists[@]}" | sort -u)
connections=""
for clock in $(awk '{ print $4 }' <<<"$summary" | sort -u); do
  connections+=".$clock(clock), "
done
for reset in $resets; do
  connections+=".$reset(1'b1), "
  echo "scan_shift_sim: holding $reset high"
done
echo "$top u_dut (${connections}.scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));" \
  >"$work/scan_shift_dut.svh"

# Compile
echo "scan_shift_sim: compiling with Verilator"
rm -rf "$work/obj"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -o scan_shift_tb \
  "${models[@]}" "$root/scripts/scan_shift_tb.sv" "$cells" "$stubs" "${netlists[@]}" \
  >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "Verilator did not build the testbench (see $work/compile.log)"; }

# Shift
echo "scan_shift_sim: shifting"
"$work/obj/scan_shift_tb" | tee "$work/shift.log"
simulation=pass
grep -q "^scan_shift_tb: RESULT PASS" "$work/shift.log" || simulation=fail
[ $simulation = pass ] || echo "scan_shift_sim: a chain did not shift as its chain file says"
[ "$trace_failures" -eq 0 ] || echo "scan_shift_sim: $trace_failures faults in the netlist trace"
[ $simulation = pass ] && [ "$trace_failures" -eq 0 ] || fail "see $work"
echo "scan_shift_sim: PASS"
