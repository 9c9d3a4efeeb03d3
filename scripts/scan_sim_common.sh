# Scan simulation steps

# The calling script sets name and root and defines fail and usage.
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

# Read PREFIX_TOP, PREFIX_NETLISTS, PREFIX_CHAIN_FILE, PREFIX_BLOCK_CHAINS and PREFIX_WORK
scan_read_environment() {
  local prefix=$1
  local work_base=$2
  local variable
  variable=${prefix}_TOP
  top=${!variable:-}
  variable=${prefix}_CHAIN_FILE
  chain_file=${!variable:-}
  variable=${prefix}_NETLISTS
  read -r -a netlists <<<"${!variable:-}"
  variable=${prefix}_BLOCK_CHAINS
  read -r -a blocks <<<"${!variable:-}"
  [ -n "$top" ] && [ -n "$chain_file" ] && [ ${#netlists[@]} -gt 0 ] || usage
  variable=${prefix}_WORK
  work=${!variable:-$work_base/$top}
}

# Check tools, chain files and netlists
scan_check_inputs() {
  local blocks_variable=$1
  shift
  for tool in "$@"; do
    command -v $tool >/dev/null || fail "$tool is not installed"
  done
  [ -f "$chain_file" ] || fail "no chain file $chain_file"
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
  done
  block_files=""
  for entry in "${blocks[@]}"; do
    [[ $entry == *=* ]] || fail "$blocks_variable entry $entry is not MODULE=FILE"
    [ -f "${entry#*=}" ] || fail "no chain file ${entry#*=} for block ${entry%%=*}"
    block_files+="$entry "
  done
  mkdir -p "$work" || fail "cannot create $work"
  echo "$name: $top from ${netlists[*]}"
  echo "$name: chains from $chain_file ${block_files}"
}

# Trace every chain through the netlists and hold it to the chain files
# With an argument, trace.txt also lists the chain file's flop at every position.
scan_trace_chains() {
  local positions=${1:-}
  echo "$name: tracing the chains through the netlists"
  awk -v top="$top" -v chain_file="$chain_file" -v block_files="$block_files" -v positions="$positions" \
    -f "$root/scripts/scan_chain_trace.awk" "$chain_file" "${blocks[@]#*=}" "${netlists[@]}" >"$work/trace.txt" \
    || fail "the chain trace did not run"
  trace_failures=$(grep -c "^fail" "$work/trace.txt")
  sed -n "s/^\(info\|fail\) /$name: /p" "$work/trace.txt"
  summary=$(awk '$1 == "chain" { print $2, $3, $4, $5 }' "$work/trace.txt")
  width=$(awk '$1 == "width" { print $2 }' "$work/trace.txt")
  [ -n "$summary" ] && [ -n "$width" ] || fail "no chain could be read (see $work/trace.txt)"
  chains=$(wc -l <<<"$summary")
  while read -r bit length invert clock; do
    [[ $clock != *"~" ]] || fail "chain $bit shifts on the falling edge of ${clock%\~}, which the testbench does not drive"
    echo "$name: chain $bit on $clock, $length flops in the chain file"
  done <<<"$summary"
}

# Build cell models from the slow Liberty views of every Vt, after the
# yosys passes given if any, stub the physical cells and check that every
# cell has a model
scan_cell_models() {
  local passes=${1:-}
  cells=$work/asap7_cells${passes:+_merged}.v
  if [ ! -s "$cells" ]; then
    echo "$name: writing cell models from Liberty"
    local libraries=()
    for vt in RVT LVT SLVT; do
      for group in AO OA SIMPLE INVBUF SEQ; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
          [ -f "$file" ] && libraries+=("$file")
        done
      done
    done
    [ ${#libraries[@]} -eq 15 ] || fail "found ${#libraries[@]} of 15 Liberty files in $lib_dir"
    yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; ${passes:+$passes; }write_verilog -noattr $cells.tmp" \
      >/dev/null || fail "yosys could not read the Liberty files (see $work/cells.log)"
    mv "$cells.tmp" "$cells"
  fi

  stubs=$work/stubs.v
  grep -h "^MACRO" "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef \
    | awk '$2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 " ();\nendmodule" }' >"$stubs"

  models=("$root/tb/rsq_sram_inject_pkg.sv" "$root/model/fakeregfile_128x64.sv" "$root"/model/ICGx*_ASAP7_75t_*.sv)
  local missing
  missing=$(awk '
    FNR == 1 { netlist = (FILENAME ~ /\.v$/ && FILENAME !~ /(asap7_cells(_merged)?|stubs)\.v$/) }
    $1 == "module" { name = $2; sub(/\(.*/, "", name); defined[name] = 1; next }
    netlist && /^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(/ { used[$1] = 1 }
    END { for (name in used) if (!(name in defined)) print name }' \
    "$cells" "$stubs" "${models[@]}" "${netlists[@]}" | sort)
  [ -z "$missing" ] || fail "no model for $(tr '\n' ' ' <<<"$missing")"
}
