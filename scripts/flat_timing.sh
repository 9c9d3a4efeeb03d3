#!/usr/bin/env bash
# Flat timing and core clock skew
set -u -o pipefail

usage() {
  echo "usage: $0 [-c all|timing|skew] [-o DIR] [-j JOBS] [-t SECONDS]" >&2
  echo "flat_timing: FAIL (bad arguments)"
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
checks=all
out=$root/build/flat_timing
jobs=2
limit_seconds=900
while getopts "c:o:j:t:" option; do
  case $option in
    c) checks=$OPTARG ;;
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    t) limit_seconds=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage
case $checks in
  all | timing | skew) ;;
  *) usage ;;
esac

# Inputs, with the routed databases as defaults
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$root/build/rsq_top/results/6_final.v}
export FLAT_LINK_NETLIST=${FLAT_LINK_NETLIST:-$root/build/rsq_link/results/6_final.v}
top_spef=${FLAT_TOP_SPEF:-$root/build/rsq_top/results/6_final.spef}
link_spef=${FLAT_LINK_SPEF:-$root/build/rsq_link/results/6_final.spef}
no_top_spef=${FLAT_NO_TOP_SPEF:-0}

# Check inputs and tools
command -v sta >/dev/null || { echo "flat_timing: FAIL sta is not installed"; exit 1; }
for file in "$FLAT_TOP_NETLIST" "$FLAT_LINK_NETLIST"; do
  [ -r "$file" ] || { echo "flat_timing: FAIL cannot read $file"; exit 1; }
done
for corner in SS FF; do
  spef_name=FLAT_LINK_SPEF_$corner
  [ -r "${!spef_name:-$link_spef}" ] || { echo "flat_timing: FAIL cannot read ${!spef_name:-$link_spef}"; exit 1; }
  if [ "$no_top_spef" != 1 ]; then
    spef_name=FLAT_TOP_SPEF_$corner
    [ -r "${!spef_name:-$top_spef}" ] || { echo "flat_timing: FAIL cannot read ${!spef_name:-$top_spef}"; exit 1; }
  fi
done
mkdir -p "$out" || { echo "flat_timing: FAIL cannot create $out"; exit 1; }
echo "flat_timing: top $FLAT_TOP_NETLIST, partition $FLAT_LINK_NETLIST, reports in $out"

# Choose the sessions
# The functional sessions also measure the skew. Both modes cannot share a
# session, because the constraints' port budgets would set a second input
# delay with a reference pin on the same ports.
case $checks in
  all) sessions="func:SS func:FF shift:SS shift:FF" ;;
  timing) sessions="func:SS func:FF shift:SS shift:FF" ;;
  skew) sessions="func:SS func:FF" ;;
esac

# Run one session
run_session() {
  local mode=$1 corner=$2
  local folder=$out/${mode}_$corner
  local script=$root/scripts/flat_timing.tcl
  local skew=0
  mkdir -p "$folder"
  rm -f "$folder/session.log" "$folder/usage.txt"
  [ "$mode" = func ] && [ "$checks" != timing ] && skew=1
  [ "$checks" = skew ] && script=$root/scripts/clock_skew.tcl
  local top_name=FLAT_TOP_SPEF_$corner link_name=FLAT_LINK_SPEF_$corner
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_SKEW=$skew \
    FLAT_TOP_SPEF=${!top_name:-$top_spef} FLAT_LINK_SPEF=${!link_name:-$link_spef} \
    /usr/bin/time -f "%e %M" -o "$folder/usage.txt" \
    timeout "$limit_seconds" sta -no_init -no_splash -exit -threads 1 "$script" >"$folder/session.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "flat_timing: FAIL time-out after $limit_seconds s" >>"$folder/session.log"
  read -r seconds kilobytes < <(tail -n 1 "$folder/usage.txt" 2>/dev/null)
  [[ ${seconds:-} =~ ^[0-9.]+$ && ${kilobytes:-} =~ ^[0-9]+$ ]] || { seconds=unknown; kilobytes=0; }
  echo "flat_timing: $mode $corner ended with status $status in $seconds s, $((kilobytes / 1024)) MB"
}

# Run the sessions, JOBS at a time
for session in $sessions; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  echo "flat_timing: starting ${session%:*} ${session#*:}"
  run_session "${session%:*}" "${session#*:}" &
done
wait

# Collect the verdicts
# A session that ended without its verdict line has failed.
timing_verdict=PASS
skew_verdict=PASS
table=""
for session in $sessions; do
  mode=${session%:*}
  corner=${session#*:}
  log=$out/${mode}_$corner/session.log
  echo "flat_timing: $mode $corner, from $log"
  grep -E "^flat_timing: (setup|hold): (worst|no path)|^flat_timing:   |^flat_timing: (RESET|CLOCK_SLEW)" "$log" | sed "s/^flat_timing: /  /"
  grep -E "^(flat_load|flat_timing|clock_skew): (FAIL|WARNING)" "$log" | sed "s/^/  /"
  if [ "$checks" != skew ]; then
    grep -q "^flat_timing: PASS ($mode $corner)" "$log" || timing_verdict=FAIL
    table+=$(awk '/^flat_timing: RESULT/ {
      printf "flat_timing:   %-6s %-3s %-6s %10s %12s %6s %10s %6s\n", $3, $4, $5, $7, $9, $11, $13, $15 }' "$log")$'\n'
  fi
  if [ "$mode" = func ] && [ "$checks" != timing ]; then
    grep -q "^clock_skew: PASS ($corner)" "$log" || skew_verdict=FAIL
    table+=$(awk '/^clock_skew: RESULT/ {
      printf "clock_skew:    %s spread %s ps late (earliest %s, latest %s, mean %s), %s ps early, report_clock_skew setup %s hold %s\n",
        $3, $5, $7, $9, $11, $17, $13, $15 }' "$log")$'\n'
  fi
done

# Print the figures of every session
if [ "$checks" != skew ]; then
  echo "flat_timing: figures in ps (worst slack, TNS, endpoints under the limit, the same across the boundary)"
  printf "flat_timing:   %-6s %-3s %-6s %10s %12s %6s %10s %6s\n" mode cor check worst TNS under boundary under
fi
printf "%s" "$table" | grep -v "^$"

status=0
if [ "$checks" != skew ]; then
  echo "flat_timing: $timing_verdict"
  [ $timing_verdict = PASS ] || status=1
fi
if [ "$checks" != timing ]; then
  echo "clock_skew: $skew_verdict"
  [ $skew_verdict = PASS ] || status=1
fi
exit $status
