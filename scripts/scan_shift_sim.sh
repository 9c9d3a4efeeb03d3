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
top=${SHIFT_TOP:-}
chain_file=${SHIFT_CHAIN_FILE:-}
read -r -a netlists <<<"${SHIFT_NETLISTS:-}"
read -r -a blocks <<<"${SHIFT_BLOCK_CHAINS:-}"
[ -n "$top" ] && [ -n "$chain_file" ] && [ ${#netlists[@]} -gt 0 ] || usage
work=${SHIFT_WORK:-$root/build/scan_sim/$top}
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
block_files=""
for entry in "${blocks[@]}"; do
  [[ $entry == *=* ]] || fail "SHIFT_BLOCK_CHAINS entry $entry is not MODULE=FILE"
  [ -f "${entry#*=}" ] || fail "no chain file ${entry#*=} for block ${entry%%=*}"
  block_files+="$entry "
done
mkdir -p "$work" || fail "cannot create $work"
echo "scan_shift_sim: $top from ${netlists[*]}"
echo "scan_shift_sim: chains from $chain_file ${block_files}"

# Trace every chain through the netlists and hold it to the chain files
# The trace follows SI and QN pins through buffers, inverters and the
# blocks' own scan ports. Its count of flops and inverters gives each
# chain's inversion parity, which the testbench predicts from.
echo "scan_shift_sim: tracing the chains through the netlists"
awk -v top="$top" -v chain_file="$chain_file" -v block_files="$block_files" '
  function clean(name) {
    sub(/^[ \t]+/, "", name)
    sub(/[ \t]+$/, "", name)
    return name
  }

  function add_load(module, net, entry,    key) {
    key = module SUBSEP net
    loads[key] = (key in loads) ? loads[key] "\t" entry : entry
  }

  # Read one instance statement into loads and outputs
  function read_instance(module, text,    type, name, rest, pin, net, position) {
    type = text
    sub(/^[ \t]+/, "", type)
    name = type
    sub(/[ \t].*/, "", type)
    sub(/^[^ \t]+[ \t]+/, "", name)
    rest = name
    if (substr(name, 1, 1) == "\\") {
      name = substr(name, 2)
      sub(/[ \t].*/, "", name)
      sub(/^[^ \t]+/, "", rest)
    } else {
      sub(/[ \t(].*/, "", name)
      sub(/^[^ \t(]+/, "", rest)
    }
    cell[module, name] = type
    if (type ~ /^SDFH/) {
      flop_count[module]++
      flop_name[module, flop_count[module]] = name
    }
    while (match(rest, /\.[A-Za-z_][A-Za-z0-9_]*\(/)) {
      pin = substr(rest, RSTART + 1, RLENGTH - 2)
      rest = substr(rest, RSTART + RLENGTH)
      if (substr(rest, 1, 1) == "{" || substr(rest, 1, 1) == ")") {
        continue
      }
      if (substr(rest, 1, 1) == "\\") {
        position = index(rest, " ")
        net = substr(rest, 1, position - 1)
      } else {
        position = index(rest, ")")
        net = clean(substr(rest, 1, position - 1))
      }
      if (type ~ /^SDFH/ && pin == "SI") {
        add_load(module, net, "flop " name)
      } else if (type ~ /^SDFH/ && pin == "QN") {
        output[module, name] = net
      } else if (type ~ /^(BUF|HB|INV|CKINV)/ && pin == "A") {
        add_load(module, net, "buffer " name)
      } else if (type ~ /^(BUF|HB|INV|CKINV)/ && pin == "Y") {
        output[module, name] = net
      } else if (pin == "scan_in") {
        add_load(module, net, "block " name)
      } else if (pin == "scan_out") {
        output[module, name] = net
      }
    }
  }

  # Find the one scan input that a net reaches through buffers
  function next_stage(module, net, end_port,    queue, inversions, seen, head, tail, found, count, entries, i, fields, target, current, port, reached) {
    head = 1
    tail = 1
    queue[1] = net
    inversions[1] = 0
    seen[net] = 1
    found = 0
    reached = ""
    while (head <= tail) {
      current = queue[head]
      port = current
      sub(/\[[0-9]+\]$/, "", port)
      if (port_direction[module, port] == "output") {
        reached = current
      }
      if (current == end_port) {
        found++
        stage_kind = "end"
        stage_name = end_port
        stage_inversions = inversions[head]
      }
      if ((module SUBSEP current) in loads) {
        count = split(loads[module, current], entries, "\t")
        for (i = 1; i <= count; i++) {
          split(entries[i], fields, " ")
          if (fields[1] == "flop" || fields[1] == "block") {
            found++
            stage_kind = fields[1]
            stage_name = fields[2]
            stage_inversions = inversions[head]
          } else if (fields[1] == "assign" || ((module SUBSEP fields[2]) in output)) {
            target = (fields[1] == "assign") ? fields[2] : output[module, fields[2]]
            if (!(target in seen)) {
              seen[target] = 1
              queue[++tail] = target
              inversions[tail] = inversions[head] + (cell[module, fields[2]] ~ /^(INV|CKINV)/)
            }
          }
        }
      }
      head++
    }
    if (found == 0 && reached != "") {
      return "the chain reaches port " reached " of " module " instead of " end_port
    }
    if (found == 0) {
      return "no scan input follows net " net " in " module
    }
    if (found > 1) {
      return "net " net " in " module " reaches " found " scan inputs"
    }
    return ""
  }

  # Follow a chain from a port to a port, into blocks that it passes
  function trace(module, start, end_port, prefix,    net, message, inst, type, sub_message) {
    net = start
    while (1) {
      message = next_stage(module, net, end_port)
      if (message != "") {
        return message
      }
      trace_inversions += stage_inversions
      if (stage_kind == "end") {
        return ""
      }
      inst = stage_name
      if (stage_kind == "flop") {
        if ((prefix inst) in visited) {
          return "flop " prefix inst " is reached twice"
        }
        visited[prefix inst] = 1
        on_chain[module, inst] = 1
        trace_order[++trace_length] = prefix inst
        trace_inversions++
        net = output[module, inst]
        continue
      }
      type = cell[module, inst]
      if (!(type in defined)) {
        return "no netlist defines module " type " of " prefix inst
      }
      traced_module[type] = 1
      sub_message = trace(type, "scan_in", "scan_out", prefix inst "/")
      if (sub_message != "") {
        return sub_message
      }
      if (!((module SUBSEP inst) in output)) {
        return "scan_out of " prefix inst " is unconnected"
      }
      net = output[module, inst]
    }
  }

  BEGIN {
    count = split(block_files, list, " ")
    for (i = 1; i <= count; i++) {
      module = substr(list[i], 1, index(list[i], "=") - 1)
      block_of_file[substr(list[i], index(list[i], "=") + 1)] = module
    }
  }

  # Read the chain files
  FILENAME == chain_file || (FILENAME in block_of_file) {
    if (/^#/ || NF == 0) {
      next
    }
    owner = (FILENAME == chain_file) ? "" : block_of_file[FILENAME]
    if (NF == 4 && $2 ~ /^[0-9]+$/) {
      key = owner SUBSEP $1
      if ($2 != file_length[key] + 0) {
        print "fail position " $2 " of chain " $1 " in " FILENAME " is out of order"
      }
      file_name[key, file_length[key]++] = $3
      file_clock[key] = $4
      if (!(key in chain_seen)) {
        chain_seen[key] = 1
        chain_list[owner] = chain_list[owner] " " $1
      }
    } else if (NF == 5 && $2 == "block" && owner == "") {
      key = owner SUBSEP $1
      if (key in chain_seen) {
        print "fail chain " $1 " appears twice in " FILENAME
      }
      chain_seen[key] = 1
      chain_list[owner] = chain_list[owner] " " $1
      file_block[key] = $3
      file_block_module[key] = $5
      file_clock[key] = $4
    } else {
      print "fail unreadable line in " FILENAME ": " $0
    }
    next
  }

  # Read the netlists
  $1 == "module" {
    module = $2
    sub(/\(.*/, "", module)
    defined[module] = 1
    header = ($0 !~ /;/)
    text = ""
    next
  }
  header {
    header = ($0 !~ /;/)
    next
  }
  $1 == "endmodule" {
    module = ""
    next
  }
  module == "" {
    next
  }
  $1 == "input" || $1 == "output" {
    port = $NF
    sub(/;$/, "", port)
    port_width[module, port] = ($2 ~ /^\[[0-9]+:0\]$/) ? substr($2, 2, index($2, ":") - 2) + 1 : 0
    port_direction[module, port] = $1
    next
  }
  $1 == "assign" {
    statement = $0
    sub(/^[ \t]*assign[ \t]+/, "", statement)
    sub(/;[ \t]*$/, "", statement)
    split(statement, sides, "=")
    add_load(module, clean(sides[2]), "assign " clean(sides[1]))
    next
  }
  text == "" && $0 !~ /\(/ {
    next
  }
  {
    text = text " " $0
    if ($0 ~ /\);[ \t]*$/) {
      read_instance(module, text)
      text = ""
    }
  }

  END {
    if (!(top in defined)) {
      print "fail no netlist defines module " top
      exit
    }
    width = port_width[top, "scan_in"]
    if (!((top SUBSEP "scan_in") in port_width) || !((top SUBSEP "scan_out") in port_width)) {
      print "fail module " top " has no scan_in and scan_out ports"
      exit
    }
    if (port_width[top, "scan_out"] != width) {
      print "fail scan_in and scan_out of " top " differ in width"
      exit
    }
    print "width " (width == 0 ? 1 : width)

    count = split(chain_list[""], bits, " ")
    if (count == 0) {
      print "fail " chain_file " holds no chain"
    }
    for (i = 1; i <= count; i++) {
      bit = bits[i]
      key = "" SUBSEP bit
      if (bit >= (width == 0 ? 1 : width)) {
        print "fail chain " bit " is beyond port scan_in of " top
        continue
      }

      # Expected order from the chain files
      delete expected
      expected_length = 0
      if (key in file_block) {
        if (!(file_block_module[key] in chain_list)) {
          print "fail chain " bit " passes through " file_block[key] " (" file_block_module[key] "), which has no chain file"
          continue
        }
        if (split(chain_list[file_block_module[key]], block_bits, " ") != 1) {
          print "fail the chain file of " file_block_module[key] " holds more than one chain"
          continue
        }
        block_key = file_block_module[key] SUBSEP block_bits[1]
        for (k = 0; k < file_length[block_key]; k++) {
          expected[expected_length++] = file_block[key] "/" file_name[block_key, k]
        }
      } else {
        for (k = 0; k < file_length[key]; k++) {
          expected[expected_length++] = file_name[key, k]
        }
      }

      # Netlist order
      delete trace_order
      trace_length = 0
      trace_inversions = 0
      start = (width == 0) ? "scan_in" : "scan_in[" bit "]"
      end_port = (width == 0) ? "scan_out" : "scan_out[" bit "]"
      message = trace(top, start, end_port, "")
      clock = file_clock[key]
      if (message != "") {
        print "fail chain " bit ": " message " after " trace_length " flops"
        print "chain " bit " " expected_length " " (expected_length % 2) " " clock
        continue
      }
      print "info chain " bit " in the netlist: " trace_length " flops, " (trace_inversions - trace_length) " inverters, " ((trace_inversions % 2) ? "inverting" : "non-inverting")
      print "chain " bit " " expected_length " " (trace_inversions % 2) " " clock
      if (trace_length != expected_length) {
        print "fail chain " bit " has " trace_length " flops in the netlist and " expected_length " in the chain file"
      }
      for (k = 0; k < expected_length && k < trace_length; k++) {
        if (expected[k] != trace_order[k + 1]) {
          print "fail chain " bit " position " k " is " trace_order[k + 1] " in the netlist and " expected[k] " in the chain file"
          break
        }
      }
    }

    # Every scan flop must lie on a chain
    traced_module[top] = 1
    for (module in traced_module) {
      missed = 0
      for (k = 1; k <= flop_count[module]; k++) {
        if (!((module SUBSEP flop_name[module, k]) in on_chain)) {
          if (++missed <= 5) {
            print "info " module "/" flop_name[module, k] " is on no chain"
          }
        }
      }
      print "info module " module ": " flop_count[module] + 0 " scan flops, " missed " on no chain"
      if (missed > 0) {
        print "fail " missed " scan flops of " module " are on no chain"
      }
    }
  }' "$chain_file" "${blocks[@]#*=}" "${netlists[@]}" >"$work/trace.txt" \
  || fail "the chain trace did not run"
trace_failures=$(grep -c "^fail" "$work/trace.txt")
sed -n 's/^\(info\|fail\) /scan_shift_sim: /p' "$work/trace.txt"
summary=$(awk '$1 == "chain" { print $2, $3, $4, $5 }' "$work/trace.txt")
width=$(awk '$1 == "width" { print $2 }' "$work/trace.txt")
[ -n "$summary" ] && [ -n "$width" ] || fail "no chain could be read (see $work/trace.txt)"
chains=$(wc -l <<<"$summary")
while read -r bit length invert clock; do
  [[ $clock != *"~" ]] || fail "chain $bit shifts on the falling edge of ${clock%\~}, which the testbench does not drive"
  echo "scan_shift_sim: chain $bit on $clock, $length flops in the chain file"
done <<<"$summary"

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

# Stub the physical cells, which take no part in shift
stubs=$work/stubs.v
grep -h "^MACRO" "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef \
  | awk '$2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 " ();\nendmodule" }' >"$stubs"

# Check that every cell has a model
models=("$root/tb/rsq_sram_inject_pkg.sv" "$root/model/fakeregfile_128x64.sv" "$root"/model/ICGx*_ASAP7_75t_*.sv)
missing=$(awk '
  FNR == 1 { netlist = (FILENAME ~ /\.v$/ && FILENAME !~ /(asap7_cells|stubs)\.v$/) }
  $1 == "module" { name = $2; sub(/\(.*/, "", name); defined[name] = 1; next }
  netlist && /^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(/ { used[$1] = 1 }
  END { for (name in used) if (!(name in defined)) print name }' \
  "$cells" "$stubs" "${models[@]}" "${netlists[@]}" | sort)
[ -z "$missing" ] || fail "no model for $(tr '\n' ' ' <<<"$missing")"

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
