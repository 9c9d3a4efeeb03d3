#!/bin/bash
# Top static drop by bump pitch

set -euo pipefail

usage() {
  echo "usage: $0 [-r TOP_RESULTS] [-l LINK_RESULTS] [-o OUT] [-p PITCHES] [-b PATTERN]" >&2
  echo "  TOP_RESULTS holds 6_final.odb (default build/rsq_top/reset_eco/results)" >&2
  echo "  PITCHES in um, default \"50 75 100\"; OUT default build/bump_pitch" >&2
  echo "  PATTERN columns (default) or checkerboard, as scripts/bump_sources.tcl" >&2
  exit 2
}

top_results=build/rsq_top/reset_eco/results
link_results=build/rsq_link/eco/results
out=build/bump_pitch
pitches="50 75 100"
pattern=columns
while getopts "r:l:o:p:b:h" option; do
  case $option in
    r) top_results=$OPTARG ;;
    l) link_results=$OPTARG ;;
    o) out=$OPTARG ;;
    p) pitches=$OPTARG ;;
    b) pattern=$OPTARG ;;
    *) usage ;;
  esac
done

cd "$(dirname "$0")/.."
if [[ ! -f $top_results/6_final.odb ]]; then
  echo "bump_pitch_drop: no database $top_results/6_final.odb" >&2
  exit 1
fi
mkdir -p "$out"
failed=0

for pitch in $pitches; do
  feed=$out/feed_$pitch.toml
  run=$out/signoff_$pitch

  # write the feed points of this pitch from the database's M9 straps
  echo "bump_pitch_drop: $pitch um, $pattern, feed points into $feed"
  if ! BUMP_ODB=$top_results/6_final.odb BUMP_OUT=$PWD/$feed BUMP_PITCH=$pitch BUMP_PATTERN=$pattern \
      openroad -no_init -exit scripts/bump_sources.tcl > "$out/feed_$pitch.log" 2>&1; then
    echo "bump_pitch_drop: $pitch um, bump_sources.tcl failed (see $out/feed_$pitch.log)" >&2
    failed=1
    continue
  fi
  grep '^bump_sources:' "$out/feed_$pitch.log" || true

  # judge the drop with sign-off's own analysis at these points
  # Its ir check fails above the top's 1.5%, which is a figure here and not
  # an error, so only a missing figure fails the script.
  echo "bump_pitch_drop: $pitch um, signoff ir into $run"
  signoff run signoff/rsq_top.toml -D top_results="$top_results" -D link_results="$link_results" \
    -D feed="$feed" --only ir --out "$run" > "$out/signoff_$pitch.log" 2>&1 || true
  grep -E '^(PASS|FAIL|ERROR) +ir' "$out/signoff_$pitch.log" || true
done

# collect both rails' figures from each run's report
python3 - "$out" $pitches <<'EOF' || failed=1
import json, re, sys

out, pitches = sys.argv[1], sys.argv[2:]
missing = 0
print(f"{'pitch (um)':>10}  {'VDD %':>7}  {'VDD mV':>7}  {'VSS %':>7}  {'VSS mV':>7}  worst place of each rail")
for pitch in pitches:
    cells = {}
    try:
        report = json.load(open(f"{out}/signoff_{pitch}/report.json"))
        items = report["checks"]["ir"]["items"]
    except (OSError, KeyError, ValueError) as error:
        print(f"{pitch:>10}  no ir figures ({error})")
        missing = 1
        continue
    for item in items:
        match = re.match(r"drop/(\w+)$", item["name"])
        figure = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (.*)$", item["text"])
        if match and figure:
            cells[match.group(1)] = figure.groups()
    if set(cells) != {"VDD", "VSS"}:
        print(f"{pitch:>10}  ir items unread: {[item['text'] for item in items]}")
        missing = 1
        continue
    vdd, vss = cells["VDD"], cells["VSS"]
    print(f"{pitch:>10}  {float(vdd[0]):7.2f}  {float(vdd[1]):7.2f}  {float(vss[0]):7.2f}  {float(vss[1]):7.2f}"
          f"  VDD {vdd[2]}; VSS {vss[2]}")
sys.exit(missing)
EOF

if [[ $failed -ne 0 ]]; then
  echo "bump_pitch_drop: FAIL, a pitch gave no figure" >&2
  exit 1
fi
echo "bump_pitch_drop: done"
