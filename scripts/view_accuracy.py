#!/usr/bin/env python3
"""Timing views against flat timing."""

# Usage: view_accuracy.py ACCURACY_DIR TOP_VIEW_DIR
# ACCURACY_DIR holds the sessions of scripts/view_accuracy.tcl at SS and FF,
# TOP_VIEW_DIR the top's views rsq_top_slow.lib and rsq_top_fast.lib. For each
# pin group at each level it takes the pin with the worst flat setup slack at
# SS and the one with the worst flat hold slack at FF, and prints the late and
# early figure of the view and of flat timing at both corners.

import os
import re
import sys

PERIOD = 889.0
SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY = 8.0
LOAD = 5.0
DERATE = {"late": 1.05, "early": 0.95}
CORNERS = (("SS", "slow"), ("FF", "fast"))

PARTITION_GROUPS = [
    ("lnk_vld, lnk_sof, lnk_data", r"lnk_(vld|sof|data)"),
    ("lnk_crd", r"lnk_crd"),
    ("rst_n", r"rst_n"),
    ("cfg_en, cfg_pool, rel", r"(cfg_|rel)"),
    ("head window", r"head_(vld|seq|bad|held)"),
    ("head_data, head_stat", r"head_(data|stat)"),
    ("evt_*", r"evt_"),
    ("scan_in, scan_out", r"scan_(in|out)"),
]
TOP_GROUPS = [
    ("lnk*_vld, lnk*_sof, lnk*_data", r"lnk\d_(vld|sof|data)"),
    ("lnk*_crd", r"lnk\d_crd"),
    ("noc_rdy", r"noc_rdy"),
    ("noc_vld, noc_data, noc_side", r"noc_(vld|data|side)"),
    ("AHB-Lite inputs", r"h(sel|addr|trans|write|size|wdata|ready$)"),
    ("AHB-Lite outputs", r"h(rdata|readyout|resp)"),
    ("scan_in, scan_out", r"scan_(in|out)"),
]


def fail(message):
    print("view_accuracy: FAIL %s" % message)
    sys.exit(1)


def number(text):
    try:
        value = float(text)
    except ValueError:
        fail("unparsed figure %r" % text)
    if value != value or abs(value) == float("inf"):
        return None
    return value


def read_pins(path):
    pins = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin":
                values = [number(field) for field in fields[4:]]
                clock_max, clock_min, arrival_max, arrival_min, slack_max, slack_min = values[:6]
                entry = {"direction": fields[3], "slack_max": slack_max, "slack_min": slack_min}
                if fields[3] == "output":
                    entry["late"] = arrival_max - clock_max
                    entry["early"] = arrival_min - clock_min
                else:
                    setup_required, hold_required = values[6:8]
                    entry["late"] = PERIOD - SETUP_UNCERTAINTY - (setup_required - clock_min)
                    entry["early"] = hold_required - clock_max - HOLD_UNCERTAINTY
                pins["%s/%s" % (fields[1], fields[2])] = entry
            elif fields[0] == "port":
                values = [number(field) for field in fields[3:7]]
                if None in values:
                    continue
                ports[fields[1]] = {"late": max(values[0:2]), "early": min(values[2:4]), "direction": "output"}
            else:
                fail("unknown row in %s" % path)
    if not pins:
        fail("no partition pin in %s" % path)
    return pins, ports


def read_margins(path):
    checks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] != "check":
                continue
            setup = [float(value) for value in fields[3:5] if value]
            hold = [float(value) for value in fields[5:7] if value]
            if setup or hold:
                entry = checks.setdefault(fields[0], {"direction": "input"})
                if setup:
                    entry["late"] = max(setup + ([entry["late"]] if "late" in entry else []))
                if hold:
                    entry["early"] = max(hold + ([entry["early"]] if "early" in entry else []))
    return checks


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in a view")


def interpolate(body, group, load):
    match = re.search(r'%s\([^)]*\)\s*\{([^}]*)\}' % group, body, flags=re.S)
    if not match:
        return None
    values = [float(value) for value in re.search(r'values\("([^"]*)"\)', match.group(1)).group(1).split(",")]
    index = re.search(r'index_1\("([^"]*)"\)', match.group(1))
    if not index:
        return values[0]
    loads = [float(value) for value in index.group(1).split(",")]
    for position in range(len(loads) - 1):
        if load <= loads[position + 1] or position == len(loads) - 2:
            low, high = loads[position], loads[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])


def read_view(path):
    with open(path) as handle:
        text = handle.read()
    view = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = text[match.start():group_end(text, match.start())]
        entry = {}
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = body[timing.start():group_end(body, timing.start())]
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
            if kind == "rising_edge":
                label = re.search(r'sdf_cond\s*:\s*"(\w+)"', arc)
                if not label:
                    fail("%s: arc of %s without an sdf_cond" % (path, match.group(1)))
                edges = [value for value in (interpolate(arc, "cell_rise", LOAD), interpolate(arc, "cell_fall", LOAD))
                         if value is not None]
                pick = max if label.group(1) == "late" else min
                entry[label.group(1)] = pick(edges) * DERATE[label.group(1)]
            elif kind in ("setup_rising", "hold_rising"):
                edges = [value for value in (interpolate(arc, "rise_constraint", 0), interpolate(arc, "fall_constraint", 0))
                         if value is not None]
                key = "late" if kind == "setup_rising" else "early"
                entry[key] = max(edges + ([entry[key]] if key in entry else []))
        if entry:
            view[match.group(1)] = entry
    return view


def pick_worst(names, figures, key, low):
    best = None
    for name in names:
        value = figures[name].get(key)
        if value is None:
            continue
        if best is None or (value < figures[best][key] if low else value > figures[best][key]):
            best = name
    return best


def print_row(level, group, name, reason, views, flats, largest):
    for corner, _ in CORNERS:
        view, flat = views[corner].get(name, {}), flats[corner].get(name, {})
        cells = []
        for key in ("late", "early"):
            if view.get(key) is None or flat.get(key) is None:
                cells += ["-", "-", "-"]
                continue
            difference = view[key] - flat[key]
            largest[0] = max(largest[0], abs(difference))
            if abs(difference) >= largest[1][0]:
                largest[1] = (abs(difference), "%s %s %s %s" % (level, name, corner, key))
            cells += ["%.1f" % view[key], "%.1f" % flat[key], "%+.1f" % difference]
        print("view_accuracy: | %s | %s | %s | %s | %s | %s |" % (level, group, name, reason, corner, " | ".join(cells)))


def main():
    if len(sys.argv) != 3:
        fail("usage: view_accuracy.py ACCURACY_DIR TOP_VIEW_DIR")
    folder, top_views = sys.argv[1:]
    views, flats, top_views_by, top_flats = {}, {}, {}, {}
    for corner, role in CORNERS:
        views[corner], _ = read_pins(os.path.join(folder, "view_%s.tsv" % corner))
        flats[corner], ports = read_pins(os.path.join(folder, "flat_%s.tsv" % corner))
        top_flats[corner] = dict(ports)
        for name, entry in read_margins(os.path.join(folder, "flat_%s_margins.tsv" % corner)).items():
            top_flats[corner][name] = entry
        top_views_by[corner] = read_view(os.path.join(top_views, "rsq_top_%s.lib" % role))
    largest = [0.0, (0.0, "")]
    print("view_accuracy: | level | pins | pin | worst | corner | view late | flat late | difference"
          " | view early | flat early | difference |")
    for group, pattern in PARTITION_GROUPS:
        names = [name for name in flats["SS"] if re.match(pattern, name.split("/")[1]) and name in views["SS"]]
        if not names:
            fail("no partition pin of %s" % group)
        setup = pick_worst(names, flats["SS"], "slack_max", True)
        hold = pick_worst(names, flats["FF"], "slack_min", True)
        print_row("partition", group, setup, "setup", views, flats, largest)
        print_row("partition", group, hold, "hold", views, flats, largest)
    for group, pattern in TOP_GROUPS:
        names = [name for name in top_flats["SS"] if re.match(pattern, name)]
        if not names:
            fail("no top port of %s" % group)
        setup = pick_worst(names, top_flats["SS"], "late", False)
        is_output = top_flats["SS"][names[0]]["direction"] == "output"
        hold = pick_worst(names, top_flats["FF"], "early", is_output)
        print_row("top", group, setup, "setup", top_views_by, top_flats, largest)
        print_row("top", group, hold, "hold", top_views_by, top_flats, largest)
    print("view_accuracy: largest difference %.1f ps (%s)" % (largest[1][0], largest[1][1]))


if __name__ == "__main__":
    main()
