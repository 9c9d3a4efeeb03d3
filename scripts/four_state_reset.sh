#!/usr/bin/env bash
# Four-state reset simulation
set -u -o pipefail

usage() {
  echo "usage: $0 [-d DESIGN_JSON] [-r FILE]... [-w DIR]" >&2
  echo "four_state_reset: FAIL (bad arguments)"
  exit 2
}

fail() {
  echo "four_state_reset: $*"
  echo "four_state_reset: FAIL"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
design=$root/designs/rsq_top.json
work=""
replacements=()
while getopts "d:r:w:" option; do
  case $option in
    d) design=$OPTARG ;;
    r) replacements+=("$OPTARG") ;;
    w) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage
work=${work:-$root/build/four_state_reset}
start=$(date +%s)

# Check tools and inputs
for tool in iverilog vvp jq timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
echo "four_state_reset: $(iverilog -V 2>&1 | head -1)"
[ -f "$design" ] || fail "no design description $design"
top=$(jq -r '.top' "$design") || fail "cannot read $design"
[ "$top" = "rsq_top" ] || fail "$design describes $top, not rsq_top"
mapfile -t rtl < <(jq -r '.files[]' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no RTL file"

# Add the macro and clock gate models and the injection package that the macro model imports
sources=("$root/scripts/four_state_reset_tb.sv" "$root/tb/rsq_sram_inject_pkg.sv"
  "$root/model/fakeregfile_128x64.sv" "$root/model/ICGx1_ASAP7_75t_R.sv")
for file in "${rtl[@]}"; do
  sources+=("$root/$file")
done

# Substitute doctored copies by file name
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "no file $replacement"
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = "$(basename "$replacement")" ]; then
      echo "four_state_reset: using $replacement in place of ${sources[$index]#$root/}"
      sources[$index]=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no file of the design"
done
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "no source file $file"
done
echo "four_state_reset: $top from ${#rtl[@]} RTL files of $(basename "$design"), two models, $(basename "${sources[0]}")"
mkdir -p "$work" || fail "cannot create $work"

# Check that the testbench knows every output of the top
known="lnk0_crd lnk1_crd lnk2_crd lnk3_crd lnk4_crd lnk5_crd lnk6_crd lnk7_crd noc_vld noc_data noc_side hrdata hreadyout hresp scan_out"
top_file=""
for file in "${sources[@]}"; do
  [ "$(basename "$file")" = "rsq_top.sv" ] && top_file=$file
done
[ -n "$top_file" ] || fail "no rsq_top.sv among the design files"
outputs=$(awk '
  /^module rsq_top/ { inside = 1 }
  inside && $1 == "output" { name = $NF; gsub(/[,;)]/, "", name); print name }
  inside && /^\);/ { exit }' "$top_file")
[ -n "$outputs" ] || fail "found no output port of rsq_top in $top_file"
for port in $outputs; do
  grep -qw "$port" <<<"$known" || fail "output $port of rsq_top is not known to the testbench"
done
echo "four_state_reset: $(wc -w <<<"$outputs") outputs of rsq_top, scan_out unchecked"

# Compile
# Icarus 13 elaborates no concurrent assertion, and -gsupported-assertions skips them without an error.
assertions=$(cat "${sources[@]}" | grep -c "assert property")
echo "four_state_reset: compiling with -gsupported-assertions ($assertions concurrent assertions not elaborated)"
rm -f "$work/four_state_reset.vvp"
iverilog -g2012 -gsupported-assertions -Wall -Wno-timescale \
  -s four_state_reset_tb -o "$work/four_state_reset.vvp" "${sources[@]}" >"$work/compile.log" 2>&1
status=$?

# Icarus makes always_comb blocks with constant selects sensitive to whole vectors, which changes no result.
notes=$(grep -c "constant selects in always_\* processes are not fully supported" "$work/compile.log")
[ "$notes" -eq 0 ] || echo "four_state_reset: $notes notes on always_comb sensitivity widened to whole vectors"
grep -v "constant selects in always_\* processes are not fully supported" "$work/compile.log" | head -40
[ $status -eq 0 ] || fail "Icarus did not compile the design (see $work/compile.log)"
[ -f "$work/four_state_reset.vvp" ] || fail "Icarus wrote no simulation image"

# Simulate
echo "four_state_reset: simulating"
timeout 600 vvp -n "$work/four_state_reset.vvp" | tee "$work/simulation.log"
status=$?
[ $status -eq 0 ] || fail "vvp stopped with status $status"
echo "four_state_reset: $(( $(date +%s) - start )) s"
grep -q "^four_state_reset_tb: RESULT PASS" "$work/simulation.log" ||
  fail "a control output was unknown after reset, or a step of the run failed"
echo "four_state_reset: PASS"
