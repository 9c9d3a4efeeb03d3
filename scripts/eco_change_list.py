# ECO change list from two layout databases
#
# Usage: ECO_START_ODB=FILE ECO_FINAL_ODB=FILE ECO_CHANGE_OUTPUT=FOLDER \
#          openroad -python -exit scripts/eco_change_list.py
import hashlib
import os
import sys
import time

import odb

KINDS = ["cell_added", "cell_removed", "cell_resized", "cell_moved",
         "net_added", "net_removed", "net_reconnected", "net_rerouted"]
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
PIN_NAMES_SHOWN = 4
RST_ROWS = 50
COLUMNS = ["kind", "name", "type", "old_master", "new_master", "old_place",
           "new_place", "pins_added", "pins_removed", "pin_names",
           "wire_before_um", "wire_after_um", "wire_change_um", "note"]

# wire encoding opcodes of OpenDB (dbWireOpcode.h)
OPCODE_MASK = 0x1F
PATH, SHORT, JUNCTION, RULE, X, Y, COLINEAR, VIA, TECH_VIA = range(9)
VWIRE = 13
RECT = 14
EXTENSION = 0x80
VIA_EXIT_TOP = 0x80
BLOCK_RULE = 0x80

# first bytes of every OpenDB file, as written on a little-endian host
DATABASE_MAGIC = b"EHTABDAN"

started = time.time()


def say(message):
    print(f"eco_change_list: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"environment variable {name} is not set")
    return value


# The reader aborts the whole process, with no Python exception, on a file
# that is missing or not a database. Check each file first to fail with a
# message. A truncated database still aborts the reader (exit code 134).
def read_database(label, path):
    if not os.path.isfile(path):
        fail(f"{label} database {path} does not exist")
    if not os.access(path, os.R_OK):
        fail(f"{label} database {path} cannot be read")
    with open(path, "rb") as channel:
        if channel.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
            fail(f"{label} database {path} is not an OpenDB database")
    say(f"reading {label} database {path}")
    clock = time.time()
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"{label} database {path} could not be read")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{label} database {path} holds no block")
    say(f"read {label} database in {time.time() - clock:.1f} s")
    return database


def is_physical(master_name):
    return master_name.startswith(PHYSICAL_PREFIXES)


class Lookup:
    def __init__(self, database):
        self.tech = database.getTech()
        self.block = database.getChip().getBlock()
        self.layers = {layer.getId(): (layer.getName(), layer.getWidth() >> 1)
                       for layer in self.tech.getLayers()}
        self.tech_vias = {via.getId(): self.via_entry(via) for via in self.tech.getVias()}
        self.block_vias = {via.getId(): self.via_entry(via) for via in self.block.getVias()}
        self.rules = {}

    def via_entry(self, via):
        top = via.getTopLayer()
        bottom = via.getBottomLayer()
        return (via.getName(), (top.getName(), top.getWidth() >> 1),
                (bottom.getName(), bottom.getWidth() >> 1))

    def rule(self, opcode, operand):
        key = (opcode & BLOCK_RULE, operand)
        if key not in self.rules:
            owner = self.block if opcode & BLOCK_RULE else self.tech
            rule = odb.dbTechLayerRule_getTechLayerRule(owner, operand)
            self.rules[key] = (rule.getNonDefaultRule().getName(), rule.getWidth() >> 1)
        return self.rules[key]


# Decode a wire into its shapes: segments with their ends, extensions, half
# width and rule, vias with their place, and patch rectangles. The decoding
# follows OpenDB's own shape iterator, because the Python interface has no
# shape iterator and its path iterator leaves out the patches.
def wire_shapes(wire, lookup):
    size = wire.length()
    opcodes = [wire.getOpcode(index) for index in range(size)]
    values = [wire.getData(index) for index in range(size)]
    states = [None] * size
    shapes = []
    layer = None
    half = 0
    has_rule = False
    rule = ""
    points = 0
    previous_x = previous_y = 0
    previous_ext = None
    index = 0
    while index < size:
        start = index
        opcode = opcodes[index]
        operand = values[index]
        index += 1
        code = opcode & OPCODE_MASK

        if code in (PATH, SHORT, VWIRE):
            layer = lookup.layers[operand]
            half = layer[1]
            has_rule = False
            rule = ""
            points = 0
        elif code == JUNCTION:
            x, y, layer = states[operand]
            previous_x, previous_y = x, y
            previous_ext = None
            half = layer[1]
            has_rule = False
            rule = ""
            points = 0
        elif code == RULE:
            rule, half = lookup.rule(opcode, operand)
            has_rule = True
        elif code in (X, Y):
            if code == X:
                x = operand
                if points == 0:
                    opcode = opcodes[index]
                    y = values[index]
                    index += 1
                else:
                    y = previous_y
            else:
                x, y = previous_x, operand
            ext = None
            if opcode & EXTENSION:
                ext = values[index]
                index += 1
            if points > 0:
                shapes.append(segment(layer, previous_x, previous_y, previous_ext,
                                      x, y, ext, half, rule))
            points += 1
            previous_x, previous_y, previous_ext = x, y, ext
        elif code == COLINEAR:
            points += 1
            if opcode & EXTENSION:
                previous_ext = operand
            elif previous_ext is not None:
                previous_ext = None
            elif points > 1:
                shapes.append(segment(layer, previous_x, previous_y, previous_ext,
                                      previous_x, previous_y, None, half, rule))
        elif code in (VIA, TECH_VIA):
            vias = lookup.block_vias if code == VIA else lookup.tech_vias
            name, top, bottom = vias[operand]
            layer = top if opcode & VIA_EXIT_TOP else bottom
            if not has_rule:
                half = layer[1]
            previous_ext = None
            shapes.append(("V", name, previous_x, previous_y))
        elif code == RECT:
            x1 = previous_x + operand
            y1 = previous_y + values[index]
            x2 = previous_x + values[index + 1]
            y2 = previous_y + values[index + 2]
            index += 3
            shapes.append(("R", layer[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

        for entry in range(start, index):
            states[entry] = (previous_x, previous_y, layer)
    return shapes


# A missing extension means the segment ends half a width past its point.
def segment(layer, x1, y1, ext1, x2, y2, ext2, half, rule):
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if (x2, y2) < (x1, y1):
        x1, y1, ext1, x2, y2, ext2 = x2, y2, ext2, x1, y1, ext1
    return ("S", layer[0], x1, y1, ext1, x2, y2, ext2, half, rule)


def digest(shapes):
    return hashlib.blake2b(repr(shapes).encode(), digest_size=16).digest()


def shapes_box(shapes):
    xs = []
    ys = []
    for shape in shapes:
        if shape[0] == "S":
            xs += [shape[2], shape[5]]
            ys += [shape[3], shape[6]]
        elif shape[0] == "V":
            xs.append(shape[2])
            ys.append(shape[3])
        else:
            xs += [shape[2], shape[4]]
            ys += [shape[3], shape[5]]
    if not xs:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


def note_design(label, database):
    clock = time.time()
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lookup = Lookup(database)

    # note every cell's master and place
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        x, y = inst.getLocation()
        cells[inst.getName()] = {
            "master": master.getName(),
            "place": (x / dbu, y / dbu, inst.getOrient()),
            "area": master.getWidth() * master.getHeight() / dbu / dbu,
            "physical": is_physical(master.getName()),
        }

    # note every net's pins and wire
    nets = {}
    signal_length = 0.0
    signal_vias = 0
    for net in block.getNets():
        entry = {"type": net.getSigType().lower(), "special": net.isSpecial()}
        if net.isSpecial():
            entry["swire_shapes"] = sum(len(list(swire.getWires())) for swire in net.getSWires())
            nets[net.getName()] = entry
            continue
        pins = set()
        for term in net.getITerms():
            pins.add(f"{term.getInst().getName()}/{term.getMTerm().getName()}")
        for term in net.getBTerms():
            pins.add(f"{term.getName()} (port)")
        entry["pins"] = frozenset(pins)
        wire = net.getWire()
        if wire is None:
            entry["digest"] = None
            entry["rule_digest"] = None
            entry["length"] = 0.0
            entry["vias"] = 0
            box = net.getTermBBox()
            entry["box"] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
        else:
            shapes = wire_shapes(wire, lookup)
            shapes.sort()
            entry["rule_digest"] = digest(shapes)
            entry["digest"] = digest([shape[:-1] if shape[0] == "S" else shape for shape in shapes])
            entry["length"] = wire.getLength() / dbu
            entry["vias"] = sum(1 for shape in shapes if shape[0] == "V")
            box = shapes_box(shapes)
            entry["box"] = None if box is None else tuple(value / dbu for value in box)
        signal_length += entry["length"]
        signal_vias += entry["vias"]
        nets[net.getName()] = entry

    say(f"noted {label}: block {block.getName()}, {len(cells)} cells, {len(nets)} nets "
        f"in {time.time() - clock:.1f} s")
    return {"block": block.getName(), "cells": cells, "nets": nets,
            "length": signal_length, "vias": signal_vias}


def cell_place(place):
    return f"{place[0]:.3f} {place[1]:.3f} {place[2]}"


def net_place(entry):
    box = entry.get("box")
    if box is None:
        return "-"
    return " ".join(f"{value:.3f}" for value in box)


def pin_names(added, removed):
    names = [f"+{name}" for name in sorted(added)[:PIN_NAMES_SHOWN]]
    if len(added) > PIN_NAMES_SHOWN:
        names.append(f"+{len(added) - PIN_NAMES_SHOWN} more")
    names += [f"-{name}" for name in sorted(removed)[:PIN_NAMES_SHOWN]]
    if len(removed) > PIN_NAMES_SHOWN:
        names.append(f"-{len(removed) - PIN_NAMES_SHOWN} more")
    return " ".join(names) if names else "-"


def cell_row(kind, name, old, new):
    cell = new or old
    return {
        "kind": kind, "name": name,
        "type": "physical" if cell["physical"] or (old and old["physical"]) else "logic",
        "old_master": old["master"] if old else "-",
        "new_master": new["master"] if new else "-",
        "old_place": cell_place(old["place"]) if old else "-",
        "new_place": cell_place(new["place"]) if new else "-",
    }


def net_row(kind, name, old, new):
    net = new or old
    row = {"kind": kind, "name": name, "type": net["type"],
           "old_place": net_place(old) if old else "-",
           "new_place": net_place(new) if new else "-"}
    if net["special"]:
        before = old["swire_shapes"] if old else 0
        after = new["swire_shapes"] if new else 0
        row["note"] = f"special wire shapes {before} to {after}"
        row["special"] = True
        return row
    old_pins = old["pins"] if old else frozenset()
    new_pins = new["pins"] if new else frozenset()
    added = new_pins - old_pins
    removed = old_pins - new_pins
    before = old["length"] if old else 0.0
    after = new["length"] if new else 0.0
    row.update({
        "pins_added": str(len(added)), "pins_removed": str(len(removed)),
        "pin_names": pin_names(added, removed),
        "wire_before_um": f"{before:.3f}", "wire_after_um": f"{after:.3f}",
        "wire_change_um": f"{after - before:+.3f}",
        "note": f"vias {old['vias'] if old else 0} to {new['vias'] if new else 0}",
    })
    return row


def compare_cells(start, final):
    rows = []
    for name, old in start["cells"].items():
        new = final["cells"].get(name)
        if new is None:
            rows.append(cell_row("cell_removed", name, old, None))
            continue
        if new["master"] != old["master"]:
            rows.append(cell_row("cell_resized", name, old, new))
        if new["place"] != old["place"]:
            rows.append(cell_row("cell_moved", name, old, new))
    for name, new in final["cells"].items():
        if name not in start["cells"]:
            rows.append(cell_row("cell_added", name, None, new))
    return rows


def compare_nets(start, final, rule_only):
    rows = []
    for name, old in start["nets"].items():
        new = final["nets"].get(name)
        if new is None:
            rows.append(net_row("net_removed", name, old, None))
            continue
        if old["special"] or new["special"]:
            if old.get("swire_shapes") != new.get("swire_shapes"):
                rows.append(net_row("net_rerouted", name, old, new))
            continue
        if new["pins"] != old["pins"]:
            rows.append(net_row("net_reconnected", name, old, new))
        if new["digest"] != old["digest"]:
            rows.append(net_row("net_rerouted", name, old, new))
        elif new["rule_digest"] != old["rule_digest"]:
            rule_only.append(name)
    for name, new in final["nets"].items():
        if name not in start["nets"]:
            rows.append(net_row("net_added", name, None, new))
    return rows


def write_table(path, rows):
    with open(path, "w") as channel:
        channel.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            channel.write("\t".join(row.get(column, "-") for column in COLUMNS) + "\n")


def count_kinds(rows, physical):
    counts = dict.fromkeys(KINDS, 0)
    for row in rows:
        if (row["type"] == "physical") == physical:
            counts[row["kind"]] += 1
    return counts


def write_summary(path, start_path, final_path, start, final, rows, rule_only, elapsed):
    logic = count_kinds(rows, False)
    physical = count_kinds(rows, True)
    added = [row for row in rows if row["kind"] == "cell_added"]
    lines = [
        f"start  {start_path}",
        f"       block {start['block']}, {len(start['cells'])} cells, {len(start['nets'])} nets",
        f"final  {final_path}",
        f"       block {final['block']}, {len(final['cells'])} cells, {len(final['nets'])} nets",
        "",
        "A signal net counts as rerouted when the hash of its decoded wire shapes differs",
        "(segments with ends, extensions and width, vias with place, patches). A special",
        "net counts as rerouted when its count of special wire shapes differs. A net whose",
        "shapes are the same but whose segments carry another routing rule is listed apart.",
        "",
        "Logic cells and nets",
    ]
    lines += [f"  {kind:<16} {logic[kind]:>8}" for kind in KINDS]
    lines += ["", "Physical-only cells (FILLER*, TAPCELL*, DECAP*)"]
    lines += [f"  {kind:<16} {physical[kind]:>8}" for kind in KINDS if kind.startswith("cell_")]

    # add up the added area by master
    for title, is_fill in (("Added logic cell area by master", False),
                           ("Added physical-only cell area by master", True)):
        masters = {}
        for row in added:
            if (row["type"] == "physical") != is_fill:
                continue
            cell = final["cells"][row["name"]]
            count, area = masters.get(cell["master"], (0, 0.0))
            masters[cell["master"]] = (count + 1, area + cell["area"])
        lines += ["", title, f"  {'master':<28} {'cells':>6} {'area_um2':>10}"]
        for master in sorted(masters):
            count, area = masters[master]
            lines.append(f"  {master:<28} {count:>6} {area:>10.3f}")
        total_count = sum(count for count, area in masters.values())
        total_area = sum(area for count, area in masters.values())
        lines.append(f"  {'total':<28} {total_count:>6} {total_area:>10.3f}")

    change = final["length"] - start["length"]
    lines += [
        "",
        "Signal wire",
        f"  length before  {start['length']:.3f} um",
        f"  length after   {final['length']:.3f} um",
        f"  change         {change:+.3f} um",
        f"  vias before    {start['vias']}",
        f"  vias after     {final['vias']}",
    ]
    special = [row for row in rows if row["kind"] == "net_rerouted" and row.get("special")]
    if special:
        lines += ["", "Special nets with changed shapes"]
        lines += [f"  {row['name']}: {row['note']}" for row in special]
    lines += ["", f"Nets with the same wire shapes under another routing rule: {len(rule_only)}"]
    lines += [f"  {name}" for name in sorted(rule_only)]
    lines += ["", f"Run time {elapsed:.1f} s"]
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def write_rst(path, final, rows):
    logic = count_kinds(rows, False)
    physical = count_kinds(rows, True)
    lines = [".. list-table:: ECO changes by kind", "   :header-rows: 1", "",
             "   * - Change", "     - Logic cells and nets", "     - Physical-only cells"]
    for kind in KINDS:
        fill = str(physical[kind]) if kind.startswith("cell_") else "-"
        lines += [f"   * - {kind}", f"     - {logic[kind]}", f"     - {fill}"]

    added = sorted(row["name"] for row in rows
                   if row["kind"] == "cell_added" and row["type"] == "logic")
    lines += ["", ".. list-table:: Logic cells added", "   :header-rows: 1", "",
              "   * - Cell", "     - Master", "     - Place (x, y in um, orientation)"]
    for name in added[:RST_ROWS]:
        cell = final["cells"][name]
        x, y, orient = cell["place"]
        lines += [f"   * - ``{name}``", f"     - {cell['master']}",
                  f"     - {x:.3f}, {y:.3f}, {orient}"]
    if not added:
        lines += ["   * - none", "     -", "     -"]
    if len(added) > RST_ROWS:
        rest = len(added) - RST_ROWS
        lines += ["", f"A further {rest} logic cells were added, as listed in changes.tsv."]
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


# read both databases
start_path = setting("ECO_START_ODB")
final_path = setting("ECO_FINAL_ODB")
output = setting("ECO_CHANGE_OUTPUT")
start_database = read_database("start", start_path)
final_database = read_database("final", final_path)
start_name = start_database.getChip().getBlock().getName()
final_name = final_database.getChip().getBlock().getName()
if start_name != final_name:
    fail(f"the databases hold different top blocks ({start_name} and {final_name})")

# note and compare
start = note_design("start", start_database)
final = note_design("final", final_database)
say("comparing cells and nets")
rule_only = []
rows = compare_cells(start, final) + compare_nets(start, final, rule_only)
rows.sort(key=lambda row: (KINDS.index(row["kind"]), row["type"] == "physical", row["name"]))
logic_counts = count_kinds(rows, False)
physical_counts = count_kinds(rows, True)
for kind in KINDS:
    if kind.startswith("cell_"):
        say(f"{kind} {logic_counts[kind]} logic, {physical_counts[kind]} physical-only")
    else:
        say(f"{kind} {logic_counts[kind]}")

# write the change list
os.makedirs(output, exist_ok=True)
write_table(os.path.join(output, "changes.tsv"), rows)
write_summary(os.path.join(output, "summary.txt"), start_path, final_path, start, final,
              rows, rule_only, time.time() - started)
write_rst(os.path.join(output, "changes.rst"), final, rows)
say(f"wrote {len(rows)} changes to {output} in {time.time() - started:.1f} s")
