#!/usr/bin/env bash
# Scan shift simulation
set -u -o pipefail

usage() {
  echo "usage: $0 -t TOP -c CHAINS [-b MODULE=CHAINS]... [-w DIR] NETLIST..." >&2
  echo "scan_shift_sim: FAIL (bad arguments)"
  exit 2
}

fail() {
  echo "scan_shift_sim: $*"
  echo "scan_shift_sim: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
top=""
chain_file=""
work=""
blocks=()
while getopts "t:c:b:w:" option; do
  case $option in
    t) top=$OPTARG ;;
    c) chain_file=$OPTARG ;;
    b) blocks+=("$OPTARG") ;;
    w) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ -n "$top" ] && [ -n "$chain_file" ] && [ $# -gt 0 ] || usage
netlists=("$@")
work=${work:-$root/build/scan_sim/$top}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

# Check inputs and tools
for tool in verilator yosys awk; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ -f "$chain_file" ] || fail "no chain file $chain_file"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$work" || fail "cannot create $work"
echo "scan_shift_sim: $top from ${netlists[*]}"

# Count the flops of each block's own chain
declare -A block_length
for entry in "${blocks[@]}"; do
  module=${entry%%=*}
  file=${entry#*=}
  [ -f "$file" ] || fail "no chain file $file for block $module"
  length=$(awk '
    /^#/ || NF == 0 { next }
    NF != 4 || $2 !~ /^[0-9]+$/ { bad = 1; exit }
    { if (chain == "") chain = $1; if ($1 != chain || $2 != count) { bad = 1; exit } count++ }
    END { if (bad || count == 0) print "bad"; else print count }' "$file")
  [ "$length" != "bad" ] || fail "block chain file $file is malformed or holds more than one chain"
  block_length[$module]=$length
  echo "scan_shift_sim: block $module has a chain of $length flops ($file)"
done

# Read the chain file into bit, length and clock lists
summary=$(awk -v blocks="$(for module in "${!block_length[@]}"; do echo -n "$module=${block_length[$module]} "; done)" '
  BEGIN { n = split(blocks, list, " "); for (i = 1; i <= n; i++) { split(list[i], pair, "="); size[pair[1]] = pair[2] } }
  /^#/ || NF == 0 { next }
  NF == 4 && $2 ~ /^[0-9]+$/ {
    if (!($1 in length_of)) order[++chains] = $1
    if ($2 != length_of[$1] + 0) { print "error position " $2 " of chain " $1 " out of order"; exit }
    length_of[$1]++
    clock[$1] = $4
    next
  }
  NF == 5 && $2 == "block" {
    if (!($5 in size)) { print "error no chain file for block " $5 " (" $3 ")"; exit }
    if ($1 in length_of) { print "error chain " $1 " appears twice"; exit }
    order[++chains] = $1
    length_of[$1] = size[$5]
    clock[$1] = $4
    next
  }
  { print "error unreadable line: " $0; exit }
  END { for (i = 1; i <= chains; i++) print order[i], length_of[order[i]], clock[order[i]] }' "$chain_file")
if grep -q "^error" <<<"$summary"; then
  fail "$(grep "^error" <<<"$summary" | head -1 | cut -c7-)"
fi
[ -n "$summary" ] || fail "chain file $chain_file holds no chain"
chains=$(wc -l <<<"$summary")
while read -r bit length clock; do
  echo "scan_shift_sim: chain $bit on $clock, $length flops"
done <<<"$summary"

# Check that every scan port bit has a chain
width=$(awk -v top="$top" '
  $1 == "module" { inside = ($2 == top || index($2, top "(") == 1) }
  inside && $1 == "input" && /scan_in/ {
    if (match($0, /\[[0-9]+:0\]/)) print substr($0, RSTART + 1, RLENGTH - 4) + 1; else print 1
    exit
  }' "${netlists[@]}")
[ -n "$width" ] || fail "no scan_in port on module $top"
[ "$width" -eq "$chains" ] || fail "port scan_in has $width bits but the chain file has $chains chains"
max_bit=$(awk '$1 > max { max = $1 } END { print max + 0 }' <<<"$summary")
[ "$max_bit" -lt "$width" ] || fail "chain $max_bit is beyond port scan_in"

# Build cell models from the slow Liberty views of every Vt
cells=$work/asap7_cells.v
if [ ! -s "$cells" ]; then
  echo "scan_shift_sim: writing cell models from Liberty"
  libraries=()
  for vt in RVT LVT SLVT; do
    for group in AO OA SIMPLE INVBUF SEQ; do
      for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
        [ -f "$file" ] && libraries+=("$file")
      done
    done
  done
  [ ${#libraries[@]} -eq 15 ] || fail "found ${#libraries[@]} of 15 Liberty files in $lib_dir"
  yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $cells.tmp" \
    >/dev/null || fail "yosys could not read the Liberty files (see $work/cells.log)"
  mv "$cells.tmp" "$cells"
fi

# Model the clock gates, which read_liberty leaves out
gates=$work/asap7_clock_gates.v
: >"$gates"
for vt in R L SL; do
  for size in x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC; do
    cat >>"$gates" <<GATE
module ICG${size}_ASAP7_75t_$vt (input ENA, input SE, input CLK, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
GATE
  done
done

# Stub the physical cells and the macros, which take no part in shift
stubs=$work/stubs.v
grep -h "^MACRO" "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef \
  | awk '$2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 " ();\nendmodule" }' >"$stubs"
cat >>"$stubs" <<'STUB'
module fakeregfile_128x64 (
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in,
  input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out);
  assign rdata_out = 64'd0;
endmodule
STUB

# Write the chain table and the design instance
{
  echo "localparam int CHAINS = $chains;"
  echo "localparam int WIDTH = $width;"
  echo "localparam int MAX_LENGTH = $(awk '$2 > max { max = $2 } END { print max }' <<<"$summary");"
  echo "localparam int CHAIN_BIT [CHAINS] = '{$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $1 }' <<<"$summary")};"
  echo "localparam int CHAIN_LENGTH [CHAINS] = '{$(awk '{ printf "%s%s", (NR > 1 ? ", " : ""), $2 }' <<<"$summary")};"
} >"$work/scan_shift_chains.svh"
clock_pins=$(awk '{ sub(/~$/, "", $3); print $3 }' <<<"$summary" | sort -u | awk '{ printf ".%s(clock), ", $1 }')
echo "$top u_dut (${clock_pins}.scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));" \
  >"$work/scan_shift_dut.svh"

# Compile
echo "scan_shift_sim: compiling with Verilator"
rm -rf "$work/obj"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" -o scan_shift_tb \
  "$root/scripts/scan_shift_tb.sv" "$cells" "$gates" "$stubs" "${netlists[@]}" \
  >"$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "Verilator did not build the testbench (see $work/compile.log)"; }

# Shift
echo "scan_shift_sim: shifting"
"$work/obj/scan_shift_tb" | tee "$work/shift.log"
grep -q "^scan_shift_tb: RESULT PASS" "$work/shift.log" || fail "a chain did not shift as its chain file says"
echo "scan_shift_sim: PASS"
