#!/usr/bin/env python3
# usage: python3 scripts/clock_skew_map.py FOLDER [--compare OTHER_FOLDER] [--png OUT.png]
#
# Reads arrivals_FF.tsv and arrivals_SS.tsv of scripts/clock_skew_map.tcl and
# writes summary.txt beside them: the spread of clk over the top's registers,
# what each kind of tree stage adds to the early and the late registers, the
# arrival by tree branch, and, with --compare, how far this tree's arrivals
# lie from another reading of the same registers (for example the tree at
# placement estimates against the routed one). The picture shows each
# register at FF, coloured by its arrival against the median.
import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_drop_map import GLYPHS, palette, text, write_png  # noqa: E402

CORNERS = ("FF", "SS")

# stage kinds by cell name, first match wins
KINDS = [
    ("root mux", r"_clock_mux/u_mux$"),
    ("plan root", r"^clock_plan_root$"),
    ("plan trunk", r"^clock_plan_[a-z]+_repeater_\d+$"),
    ("plan tap delay", r"^clock_plan_[a-z]+_delay_\d+$"),
    ("plan tap", r"^clock_plan_[a-z]+_tap$"),
    ("clock gate", r"u_icg$"),
    ("clone", r"_clone_\d+$"),
    ("leaf delay", r"_leaf_delay_\d+$"),
    ("port delay", r"_port_delay_\d+$"),
    ("far-register buffer", r"_clock_buffer$"),
    ("macro pin buffer", r"_[rw]clk_buffer$"),
    ("tree repeater", r"^wire\d+"),
    ("tree delay buffer", r"^delaybuf_"),
    ("leaf buffer", r"^clkbuf_leaf_"),
    ("root buffer", r"^clkbuf_regs_|^clkbuf_0_"),
    ("tree buffer", r"^clkbuf_"),
]


def kind_of(name):
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    return "other"


def read(folder, corner):
    rows = {}
    path = os.path.join(folder, f"arrivals_{corner}.tsv")
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                raise SystemExit(f"FAIL unparsed line in {path}: {line[:120]}")
            row = dict(zip(header, fields))
            row["arrival_ps"] = float(row["arrival_ps"])
            row["x"], row["y"] = float(row["x"]), float(row["y"])
            stages = []
            for stage in row["stages"].split():
                name, master, x, y, arrival = stage.rsplit(":", 4)
                stages.append((name, master, float(x), float(y), float(arrival) if arrival else None))
            row["stages"] = stages
            rows[row["register"]] = row
    if not rows:
        raise SystemExit(f"FAIL no rows in {path}")
    return rows


def percentiles(values):
    values = numpy.array(values)
    return {key: float(numpy.percentile(values, q)) for key, q in
            (("min", 0), ("p10", 10), ("p50", 50), ("p90", 90), ("max", 100))}


def contributions(row):
    """What each stage adds: from the previous stage's output to its own, and the last wire."""
    added = []
    previous = 0.0
    for name, _master, _x, _y, arrival in row["stages"]:
        if arrival is None:
            return None
        added.append((kind_of(name), arrival - previous))
        previous = arrival
    added.append(("wire to the register", row["arrival_ps"] - previous))
    return added


def branch(row, level):
    """The tree buffer at the given H-tree level that the register hangs under;
    under a tap of the clock plan, the tap and the buffer two stages above the
    register."""
    names = [name for name, *_rest in row["stages"]]
    for name in names:
        found = re.match(r"clock_plan_([a-z]+)_tap$", name)
        if found:
            return f"{found.group(1)}: {names[-3] if len(names) >= 3 else names[0]}"
    for name in names:
        found = re.match(r"clkbuf_(\d+)_(\d+)_(\d+)_core_clk_regs", name)
        if found and int(found.group(1)) == level:
            return name
    return None


def summarise(rows, corner, lines):
    registers = [row for row in rows.values() if row["kind"] == "register"]
    spread = percentiles([row["arrival_ps"] for row in registers])
    lines.append(f"== {corner}: {len(registers)} registers on clk")
    lines.append("  arrival ps: min {min:.1f}  p10 {p10:.1f}  p50 {p50:.1f}  p90 {p90:.1f}  max {max:.1f}".format(**spread)
                 + f"  (p10 to p90 {spread['p90'] - spread['p10']:.1f})")
    for kind in ("macro", "partition"):
        others = sorted((row["register"], row["arrival_ps"]) for row in rows.values() if row["kind"] == kind)
        if others:
            lines.append(f"  {kind} clock pins: " + ", ".join(f"{name} {value:.1f}" for name, value in others))

    # per kind of stage, what it adds on average to all registers, to the
    # early tenth and to the late tenth
    early = [row for row in registers if row["arrival_ps"] <= spread["p10"]]
    late = [row for row in registers if row["arrival_ps"] >= spread["p90"]]
    kinds = [kind for kind, _pattern in KINDS] + ["other", "wire to the register"]

    def mean_added(group):
        totals = dict.fromkeys(kinds, 0.0)
        stages = dict.fromkeys(kinds, 0)
        used = 0
        for row in group:
            added = contributions(row)
            if added is None:
                continue
            used += 1
            for kind, value in added:
                totals[kind] += value
                stages[kind] += 1
        return ({kind: totals[kind] / max(used, 1) for kind in kinds},
                {kind: stages[kind] / max(used, 1) for kind in kinds})

    everyone, everyone_stages = mean_added(registers)
    first, first_stages = mean_added(early)
    last, last_stages = mean_added(late)
    lines.append(f"  mean ps added by each kind of stage (stages a register), all / early tenth ({len(early)}) / late tenth ({len(late)}):")
    lines.append(f"    {'stage':24s} {'all':>14s} {'early':>14s} {'late':>14s} {'late-early':>10s}")
    for kind in kinds:
        if not any((everyone[kind], first[kind], last[kind])):
            continue
        lines.append(f"    {kind:24s} {everyone[kind]:7.1f} ({everyone_stages[kind]:4.2f}) {first[kind]:7.1f} ({first_stages[kind]:4.2f})"
                     f" {last[kind]:7.1f} ({last_stages[kind]:4.2f}) {last[kind] - first[kind]:10.1f}")

    # by branch of the H-tree, at level 3 and the stage under it
    lines.append("  by tree branch (level-3 buffer, or tap and the buffer two stages up): registers, mean, p10, p90, where the registers lie (mean x, y)")
    groups = {}
    for row in registers:
        groups.setdefault(branch(row, 3) or "(no level-3 buffer)", []).append(row)
    for name, group in sorted(groups.items(), key=lambda item: numpy.mean([r["arrival_ps"] for r in item[1]])):
        values = [row["arrival_ps"] for row in group]
        spread_group = percentiles(values)
        lines.append(f"    {name:40s} {len(group):5d} {numpy.mean(values):7.1f} {spread_group['p10']:7.1f} {spread_group['p90']:7.1f}"
                     f"   ({numpy.mean([r['x'] for r in group]):5.1f}, {numpy.mean([r['y'] for r in group]):5.1f})")
    return spread


def compare(rows, other, corner, lines):
    names = [name for name, row in rows.items() if row["kind"] == "register" and name in other]
    if not names:
        lines.append(f"== {corner}: no register in common with the compared reading")
        return
    difference = numpy.array([rows[name]["arrival_ps"] - other[name]["arrival_ps"] for name in names])
    spread = percentiles(difference)
    ours = percentiles([rows[name]["arrival_ps"] for name in names])
    theirs = percentiles([other[name]["arrival_ps"] for name in names])
    lines.append(f"== {corner}: this reading against the compared one, {len(names)} registers in both")
    lines.append("  this one  p10 {p10:.1f}  p50 {p50:.1f}  p90 {p90:.1f}".format(**ours)
                 + f"  (p10 to p90 {ours['p90'] - ours['p10']:.1f})")
    lines.append("  compared  p10 {p10:.1f}  p50 {p50:.1f}  p90 {p90:.1f}".format(**theirs)
                 + f"  (p10 to p90 {theirs['p90'] - theirs['p10']:.1f})")
    lines.append("  difference ps: min {min:.1f}  p10 {p10:.1f}  p50 {p50:.1f}  p90 {p90:.1f}  max {max:.1f}".format(**spread))
    # which level-3 branch moved most
    groups = {}
    for name in names:
        groups.setdefault(branch(other[name], 3) or "(no level-3 buffer)", []).append(
            rows[name]["arrival_ps"] - other[name]["arrival_ps"])
    lines.append("  difference by level-3 branch of the compared tree: registers, mean difference")
    for name, values in sorted(groups.items(), key=lambda item: numpy.mean(item[1])):
        lines.append(f"    {name:40s} {len(values):5d} {numpy.mean(values):7.1f}")


def picture(rows, spread, path):
    um_per_pixel = 1.0
    width_um = max(max(row["x"] for row in rows.values()), 460.0) + 4
    height_um = max(max(row["y"] for row in rows.values()), 307.0) + 4
    columns, lines_count = int(width_um / um_per_pixel), int(height_um / um_per_pixel)
    margin, scale = 8, 2
    label = 5 * scale + 6
    canvas = numpy.full((margin + label + lines_count + margin + 10 + 4 + label + margin, columns + 2 * margin), 252, dtype=int)
    top = margin + label
    canvas[top:top + lines_count, margin:margin + columns] = 253

    def to_pixel(x, y):
        return top + lines_count - 1 - int(y / um_per_pixel), margin + int(x / um_per_pixel)

    # blocks as outlines
    for row in rows.values():
        if row["kind"] in ("partition", "macro") and row.get("box"):
            x0, y0, x1, y1 = (float(value) for value in row["box"].split(","))
            r1, c0 = to_pixel(x0, y0)
            r0, c1 = to_pixel(x1, y1)
            canvas[r0:r1 + 1, c0] = canvas[r0:r1 + 1, c1] = 254
            canvas[r0, c0:c1 + 1] = canvas[r1, c0:c1 + 1] = 254
    # registers: -60 ps (blue) to +60 ps (red) around the median
    limit = 60.0
    for row in sorted(rows.values(), key=lambda r: abs(r["arrival_ps"] - spread["p50"])):
        if row["kind"] != "register":
            continue
        index = int(numpy.clip((row["arrival_ps"] - spread["p50"] + limit) / (2 * limit) * 251, 0, 251))
        r, c = to_pixel(row["x"], row["y"])
        canvas[max(r - 1, top):r + 2, c - 1:c + 2] = index
    text(canvas, margin, margin, f"FF {spread['p50']:.1f} ps", scale, 254)
    bar_top = top + lines_count + margin
    bar_width = columns
    canvas[bar_top:bar_top + 10, margin:margin + bar_width] = (numpy.arange(bar_width) / (bar_width - 1) * 251).astype(int)
    text(canvas, margin, bar_top + 14, "-60", scale, 254)
    end = "+60"
    end_width = sum(len(GLYPHS[glyph].split()[0]) + 1 for glyph in end) * scale
    text(canvas, margin + bar_width - end_width, bar_top + 14, end, scale, 254)
    write_png(path, canvas, palette())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--compare")
    parser.add_argument("--png")
    arguments = parser.parse_args()
    lines = []
    spreads = {}
    readings = {}
    for corner in CORNERS:
        readings[corner] = read(arguments.folder, corner)
        spreads[corner] = summarise(readings[corner], corner, lines)
    if arguments.compare:
        for corner in CORNERS:
            compare(readings[corner], read(arguments.compare, corner), corner, lines)
    picture(readings["FF"], spreads["FF"], arguments.png or os.path.join(arguments.folder, "skew_FF.png"))
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
