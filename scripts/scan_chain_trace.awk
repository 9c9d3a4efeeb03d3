# Scan chain trace

# Follow every chain through the netlists and hold it to the chain files.
# The trace follows SI and QN pins through buffers, inverters and the
# blocks' own scan ports. Its count of flops and inverters gives each
# chain's inversion parity, which the testbenches predict from.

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

    # List each position of the chain file for a caller that names flops
    if (positions) {
      for (k = 0; k < expected_length; k++) {
        print "position " bit " " k " " expected[k]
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
}
