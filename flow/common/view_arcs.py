#!/usr/bin/env python3
"""Early and late output arcs in one timing view."""

# write_timing_model writes one clock-to-output arc a pin, the late
# arrival's, and checks from underated delays. Its arc's table adds the
# driver's delay at each load to the path's arrival, which already holds the
# driver's delay at the real load, so the table reads late by the driver's
# own delay at that load (44 ps on a hold delay cell at SS). The margins
# file gives each output's late and early arrival at the SDC's load,
# underated, and each input's setup and hold from derated paths. Each arc is
# shifted to the late arrival there, and its early twin to the early one.
# OpenSTA keeps two arcs between one pair of pins only where their sdf_cond
# differ, and takes the smaller in early analysis and the larger in late
# analysis.

import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def pins(text):
    found = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        found[match.group(1)] = (match.start(), group_end(text, match.start()))
    return found


def edge_arcs(text, start, end):
    arcs = []
    position = start
    while True:
        index = text.find("timing()", position, end)
        if index < 0:
            return arcs
        stop = group_end(text, index)
        body = text[index:stop]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if kind and kind.group(1) in EDGE_TYPES:
            arcs.append((index, stop, body))
        position = stop


def labelled(body, label):
    if "sdf_cond" in body:
        raise ValueError("arc already carries an sdf_cond")
    return re.sub(r"(timing_type\s*:\s*\w+\s*;)", r'\1\n        sdf_cond : "%s";' % label, body, count=1)


def shifted(body, group, change):
    def table(match):
        values = [change(float(value)) for value in match.group(2).split(",")]
        return match.group(1) + ",".join("%.5f" % value for value in values) + '")'

    pattern = r'(%s\([^)]*\)\s*\{[^}]*?values\(")([^"]*)"\)' % group
    body, count = re.subn(pattern, table, body, flags=re.S)
    if count != 1:
        raise ValueError("arc has %d %s tables" % (count, group))
    return body


def table_at(body, group, load):
    match = re.search(r'%s\([^)]*\)\s*\{([^}]*)\}' % group, body, flags=re.S)
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', match.group(1)).group(1).split(",")]
    index = re.search(r'index_1\("([^"]*)"\)', match.group(1))
    if not index:
        return values[0]
    loads = [float(value) for value in index.group(1).split(",")]
    position = 0
    while position < len(loads) - 2 and load > loads[position + 1]:
        position += 1
    share = (load - loads[position]) / (loads[position + 1] - loads[position])
    return values[position] + share * (values[position + 1] - values[position])


def pinned(body, label, load, rise, fall, slew_ratio):
    body = labelled(body, label)
    for group, arrival in (("cell_rise", rise), ("cell_fall", fall)):
        if group in body:
            offset = arrival - table_at(body, group, load)
            body = shifted(body, group, lambda value, offset=offset: value + offset)
    if slew_ratio != 1.0:
        for group in ("rise_transition", "fall_transition"):
            if group in body:
                body = shifted(body, group, lambda value: value * slew_ratio)
    return body


def checked(body, kind, rise, fall):
    for group, value in (("rise_constraint", rise), ("fall_constraint", fall)):
        if value is None or group not in body:
            continue
        body = shifted(body, group, lambda old, value=value: value)
    return body


def read_margins(path):
    arrivals = {}
    checks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] == "arrival":
                arrivals[fields[0]] = tuple(float(value) for value in fields[2:8])
            elif fields[1] == "check":
                values = [float(value) if value else None for value in fields[3:7]]
                checks[(fields[0], fields[2])] = {"setup_rising": values[0:2], "hold_rising": values[2:4]}
            else:
                raise ValueError("unknown margin row: %s" % line.strip())
    return arrivals, checks


def constraint_arcs(text, start, end):
    arcs = []
    position = start
    while True:
        index = text.find("timing()", position, end)
        if index < 0:
            return arcs
        stop = group_end(text, index)
        body = text[index:stop]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', body)
        if kind and kind.group(1) in ("setup_rising", "hold_rising"):
            arcs.append((index, stop, body, kind.group(1), related.group(1)))
        position = stop


def merge(late_text, arrivals, checks):
    pieces = []
    position = 0
    twins = 0
    retimed = 0
    kept = []
    for name, (start, end) in sorted(pins(late_text).items(), key=lambda item: item[1][0]):
        edits = []
        for arc_start, arc_end, body in edge_arcs(late_text, start, end):
            if name not in arrivals:
                raise ValueError("output %s has no arrival" % name)
            load, late_rise, late_fall, early_rise, early_fall, slew_ratio = arrivals[name]
            late = pinned(body, "late", load, late_rise, late_fall, 1.0)
            early = pinned(body, "early", load, early_rise, early_fall, slew_ratio)
            edits.append((arc_start, arc_end, late + "\n      " + early))
            twins += 1
        for arc_start, arc_end, body, kind, clock in constraint_arcs(late_text, start, end):
            rise, fall = checks.get((name, clock), {}).get(kind, (None, None))
            if rise is None and fall is None:
                kept.append("%s %s" % (name, kind))
                continue
            edits.append((arc_start, arc_end, checked(body, kind, rise, fall)))
            retimed += 1
        for arc_start, arc_end, replacement in sorted(edits):
            pieces.append(late_text[position:arc_start])
            pieces.append(replacement)
            position = arc_end
    pieces.append(late_text[position:])
    text = "".join(pieces)
    note = ("early and late clock-to-output arcs of each output, told apart by sdf_cond, "
            "and derated setup and hold; written by flow/common/view_arcs.py")
    text, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', 'comment : "%s";' % note, text, count=1)
    if count != 1:
        raise ValueError("library has no comment attribute")
    return text, twins, retimed, kept


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: view_arcs.py LATE.lib MARGINS.tsv OUT.lib")
    late_path, margins_path, out_path = sys.argv[1:]
    with open(late_path) as handle:
        late_text = handle.read()
    arrivals, checks = read_margins(margins_path)
    text, twins, retimed, kept = merge(late_text, arrivals, checks)
    if twins == 0 or retimed == 0:
        sys.exit("view_arcs: %d early twins and %d checks in %s" % (twins, retimed, late_path))
    with open(out_path, "w") as handle:
        handle.write(text)
    print("view_arcs: %d output arcs with an early twin and %d derated checks in %s" % (twins, retimed, out_path))
    if kept:
        # inputs timed by a maximum delay alone, such as asynchronous resets
        print("view_arcs: %d checks that no clocked path gives are kept as written: %s" % (len(kept), ", ".join(kept)))


if __name__ == "__main__":
    main()
