#!/usr/bin/env bash
# Idle against full-load standard-cell power
set -u -o pipefail

fail() {
  echo "idle_power: $*"
  echo "idle_power: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "cannot enter $root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
design=designs/rsq_top.json

# An empty parasitics variable means pin loads only.
link_netlist=${IDLE_POWER_LINK_NETLIST-build/rsq_link/results/6_final.v}
link_spef=${IDLE_POWER_LINK_SPEF-build/rsq_link/results/6_final.spef}
link_lib=${IDLE_POWER_LINK_LIB-build/rsq_link/abstract/rsq_link_typ.lib}
top_netlist=${IDLE_POWER_TOP_NETLIST-build/rsq_top/results/6_final.v}
top_spef=${IDLE_POWER_TOP_SPEF-build/rsq_top/results/6_final.spef}
link_propagated=${IDLE_POWER_LINK_PROPAGATED:-1}
top_propagated=${IDLE_POWER_TOP_PROPAGATED:-1}
limit=${IDLE_POWER_LIMIT:-0.15}
window=${IDLE_POWER_WINDOW:-3000}
min_annotated=${IDLE_POWER_MIN_ANNOTATED:-0.995}
work=${IDLE_POWER_WORK:-$root/build/idle_power}
declare -A given_dump=([idle]=${IDLE_POWER_IDLE_VCD:-} [workload]=${IDLE_POWER_WORKLOAD_VCD:-})
start_time=$SECONDS

# Check tools and inputs
for tool in verilator yosys sta jq awk md5sum; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$design" "$link_netlist" "$top_netlist" "$link_lib" constraints/rsq_link.func.sdc constraints/rsq_top.func.sdc \
  scripts/idle_power_tb.sv scripts/idle_power_sta.tcl model/fakeregfile_128x64.sv; do
  [ -r "$file" ] || fail "cannot read $file"
done
for file in "$link_spef" "$top_spef" "${given_dump[idle]}" "${given_dump[workload]}"; do
  [ -z "$file" ] || [ -r "$file" ] || fail "cannot read $file"
done
awk -v l="$limit" -v w="$window" -v m="$min_annotated" 'BEGIN { exit !(l > 0 && l < 1 && w >= 100 && m > 0 && m <= 1) }' \
  || fail "bad limit $limit, window $window or annotation share $min_annotated"
[[ $link_propagated =~ ^[01]$ && $top_propagated =~ ^[01]$ ]] || fail "clock propagation must be 0 or 1"
mkdir -p "$work" || fail "cannot create $work"
echo "idle_power: partition $link_netlist (parasitics ${link_spef:-none}), top $top_netlist (parasitics ${top_spef:-none})"

# Read the bench from the design description
bench_top=$(jq -r '.bench.top' "$design")
mapfile -t bench_files < <(jq -r '.bench.files[]' "$design")
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design")
period_ns=$(jq -r '.clocks[0].period_ns' "$design")
[ "$bench_top" = rsq_tb ] && [ ${#bench_files[@]} -gt 0 ] || fail "$design names no rsq_tb bench"
awk -v p="$period_ns" 'BEGIN { exit !(p > 0) }' || fail "$design gives no period for its first clock"
for test in idle workload; do
  jq -e --arg run "+test=$test" '.bench.plusargs | index($run) != null' "$design" >/dev/null \
    || fail "$design has no run +test=$test"
done
period_ps=$(awk -v p="$period_ns" 'BEGIN { printf "%.1f", p * 1000 }')
echo "idle_power: bench $bench_top, core_clk period $period_ns ns, window of $window cycles"

# Collect the typical Liberty of every Vt
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO OA SIMPLE INVBUF SEQ; do
    found=("$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ ${#found[@]} -eq 1 ] && [ -r "${found[0]}" ] || fail "expected one typical $group $vt Liberty in $lib_dir"
    libraries+=("${found[0]}")
  done
done
regfile_lib=$lib_dir/fakeregfile_128x64.lib
[ -r "$regfile_lib" ] || fail "cannot read $regfile_lib"

# Simulate a run twice: once whole for its window, then again to dump it
simulate() {
  local test=$1
  local log=$work/$test
  local from
  local to
  local prefix
  "$work/sim/obj/sim" +verilator+seed+1 +test=$test +period_ns=$period_ns >"$log.log" 2>&1
  [ "$(grep -v '^- ' "$log.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log.log" \
    || { echo "idle_power: $test run did not pass on the netlists (see $log.log)"; return 1; }
  from=$(awk -v name="${test}_from_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log.log")
  to=$(awk -v name="${test}_to_ns" '$1 == "FIGURE" && $2 == name { print $3 }' "$log.log")
  [ -n "$from" ] && [ -n "$to" ] || { echo "idle_power: $test run gave no window (see $log.log)"; return 1; }
  to=$(awk -v f="$from" -v t="$to" -v n="$window" -v p="$period_ns" 'BEGIN { e = f + n * p; printf "%.3f", (e < t ? e : t) }')
  "$work/sim/obj/sim" +verilator+seed+1 +test=$test +period_ns=$period_ns \
    +power_dump="$log.vcd" +power_from_ns=$from +power_to_ns=$to >"$log.dump.log" 2>&1
  grep -q "DUMP DONE" "$log.dump.log" \
    || { echo "idle_power: $test dump did not finish (see $log.dump.log)"; return 1; }

  # The dump must repeat the passing run up to its window.
  prefix=$(grep -n "idle_power_tb: dumping" "$log.dump.log" | cut -d: -f1)
  cmp -s <(head -n $((prefix - 1)) "$log.dump.log") <(head -n $((prefix - 1)) "$log.log") \
    || { echo "idle_power: $test dump run differs from the passing run before its window"; return 1; }
  echo "idle_power: $test run passed on the netlists, dumped $from ns to $to ns ($(du -h "$log.vcd" | cut -f1))"
}

# Build the netlist simulation unless it is current
if [ -z "${given_dump[idle]}" ] || [ -z "${given_dump[workload]}" ]; then
  cells=$work/asap7_cells.v
  if [ ! -s "$cells" ]; then
    echo "idle_power: writing cell models from Liberty"
    yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $cells.tmp" \
      >/dev/null || fail "yosys could not read the Liberty files (see $work/cells.log)"

    # Trace cell pins only, which is what the analysis annotates.
    awk '/^ *(wire|reg)( \[[0-9]+:[0-9]+\])? _[0-9]+_;$/ { print "  /* verilator tracing_off */"; print; print "  /* verilator tracing_on */"; next }
      { print }' "$cells.tmp" >"$cells" || fail "cannot write $cells"
    rm -f "$cells.tmp"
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

  # Stub the physical cells, which have no function
  stubs=$work/asap7_stubs.v
  : >"$stubs"
  missing=$(comm -23 <(awk '$1 ~ /_ASAP7_75t_(R|L|SL)$/ { print $1 }' "$top_netlist" "$link_netlist" | sort -u) \
    <(awk '$1 == "module" { sub(/\(.*/, "", $2); print $2 }' "$cells" "$gates" | sort -u))
  for cell in $missing; do
    case $cell in
      TAPCELL* | FILLER* | DECAP*) echo "module $cell (); endmodule" >>"$stubs" ;;
      *) fail "no simulation model for cell $cell" ;;
    esac
  done

  # Compile without optimisation, since the bench alone gives a very large
  # C++ function and the runs are short.
  sources=("${bench_files[@]}" scripts/idle_power_tb.sv model/fakeregfile_128x64.sv "$cells" "$gates" "$top_netlist" "$link_netlist")
  [ -s "$stubs" ] && sources+=("$stubs")
  flags=(--binary --timing -j 2 --threads 1 --trace --trace-underscore --trace-max-width 1024 --timescale "$timescale"
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-PINMISSING
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 --top-module idle_power_tb)
  digest=$( (echo "${flags[*]}"; cat "${sources[@]}") | md5sum | cut -d' ' -f1)
  if [ -x "$work/sim/obj/sim" ] && [ "$(cat "$work/sim/digest" 2>/dev/null)" = "$digest" ]; then
    echo "idle_power: netlist simulation is current"
  else
    echo "idle_power: building the netlist simulation (Verilator, about ten minutes)"
    rm -rf "$work/sim"
    mkdir -p "$work/sim"
    verilator "${flags[@]}" -Mdir "$work/sim/obj" -o sim "${sources[@]}" >"$work/sim/build.log" 2>&1 \
      && [ -x "$work/sim/obj/sim" ] \
      || { tail -20 "$work/sim/build.log"; fail "Verilator did not build the simulation (see $work/sim/build.log)"; }
    echo "$digest" >"$work/sim/digest"
  fi
fi

# Run idle and workload side by side
declare -A dump
declare -A job
for test in idle workload; do
  if [ -n "${given_dump[$test]}" ]; then
    dump[$test]=${given_dump[$test]}
    echo "idle_power: $test activity taken from ${dump[$test]}"
  else
    dump[$test]=$work/$test.vcd
    echo "idle_power: simulating the $test run"
    simulate $test &
    job[$test]=$!
  fi
done
for test in "${!job[@]}"; do
  wait "${job[$test]}" || fail "the $test run gave no activity"
done

# OpenSTA's read_vcd takes a value change whose identifier code begins with
# '#' for a time stamp and stops ("Error: stoll", run R4), and Verilator's
# codes can begin with it: give every code a new one first.
for test in idle workload; do
  python3 scripts/vcd_ids.py "${dump[$test]}" "$work/$test.ids.vcd" \
    || fail "cannot rewrite the identifier codes of ${dump[$test]}"
  dump[$test]=$work/$test.ids.vcd
done

# Analyse each level with its own activity
echo "idle_power: analysing power at the typical corner"
scopes=""
for link in 0 1 2 3 4 5 6 7; do
  scopes+="idle_power_tb/u_bench/dut/u_link$link "
done
run_level() {
  local level=$1
  POWER_LEVEL=$level POWER_PERIOD_PS=$period_ps POWER_MIN_ANNOTATED=$min_annotated POWER_CONSUMERS=idle \
    POWER_RUNS="idle=${dump[idle]} workload=${dump[workload]}" \
    sta -no_init -exit scripts/idle_power_sta.tcl >"$work/$level.log" 2>&1
  echo $? >"$work/$level.status"
}
POWER_DESIGN=rsq_link POWER_NETLIST=$link_netlist POWER_SPEF=$link_spef POWER_PROPAGATED=$link_propagated POWER_SDC=constraints/rsq_link.func.sdc \
  POWER_LIBS="${libraries[*]} $regfile_lib" POWER_SCOPES=$scopes run_level link &
POWER_DESIGN=rsq_top POWER_NETLIST=$top_netlist POWER_SPEF=$top_spef POWER_PROPAGATED=$top_propagated POWER_SDC=constraints/rsq_top.func.sdc \
  POWER_LIBS="${libraries[*]} $regfile_lib $link_lib" POWER_SCOPES=idle_power_tb/u_bench/dut run_level top &
wait
for level in link top; do
  grep "^idle_power: " "$work/$level.log" | grep -v "RESULT"
  [ "$(cat "$work/$level.status")" = 0 ] || fail "the $level analysis failed (see $work/$level.log)"
done

# Sum the standard cells by level and group, and take the ratio
grep -h "^idle_power: RESULT" "$work/link.log" "$work/top.log" | awk -v limit="$limit" -v links=8 '
  { power[$3, $4, $6] += $7 }
  $3 == "link" && $6 != "macro" && $6 != "pad" && $6 != "total" { cells[$4, $5] += $7 }
  $3 == "top" && $6 == "total" { tops[$4]++ }
  END {
    if (tops["idle"] != 1 || tops["workload"] != 1) { print "idle_power: the top results are missing"; exit 2 }
    split("clock sequential combinational", groups, " ")
    split("idle workload", runs, " ")
    for (r = 1; r <= 2; r++) {
      low = ""
      high = ""
      count = 0
      for (key in cells) {
        split(key, part, SUBSEP)
        if (part[1] != runs[r]) continue
        count++
        if (low == "" || cells[key] < low) low = cells[key]
        if (high == "" || cells[key] > high) high = cells[key]
      }
      if (count != links) { print "idle_power: " count " partitions in the " runs[r] " results, not " links; exit 2 }
      printf "idle_power: %s partitions from %.3f to %.3f mW each\n", runs[r], low * 1e3, high * 1e3
    }
    printf "idle_power: %-6s %-14s %12s %12s\n", "level", "group", "idle mW", "workload mW"
    for (l = 1; l <= 2; l++) {
      level = (l == 1 ? "link" : "top")
      for (g = 1; g <= 3; g++) {
        idle = power[level, "idle", groups[g]] * 1e3
        full = power[level, "workload", groups[g]] * 1e3
        printf "idle_power: %-6s %-14s %12.3f %12.3f\n", level, groups[g], idle, full
        level_idle[level] += idle
        level_full[level] += full
      }
      printf "idle_power: %-6s %-14s %12.3f %12.3f\n", level, "standard cells", level_idle[level], level_full[level]
    }
    idle = level_idle["link"] + level_idle["top"]
    full = level_full["link"] + level_full["top"]
    printf "idle_power: %-6s %-14s %12.3f %12.3f\n", "both", "standard cells", idle, full
    if (!(full > 0)) { print "idle_power: no full-load power"; exit 2 }
    ratio = idle / full
    printf "idle_power: idle ratio %.4f (limit %.4f)\n", ratio, limit
    exit (ratio <= limit ? 0 : 1)
  }'
result=$?
echo "idle_power: took $((SECONDS - start_time)) s"
[ $result -eq 2 ] && fail "the power results are incomplete"
[ $result -eq 0 ] || fail "idle power is over the limit"
echo "idle_power: PASS"
