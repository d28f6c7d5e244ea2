#!/usr/bin/env python3
# usage: python3 scripts/compare_model_arcs.py MODEL.lib OWN.arcs
# Prints, for each kind of arc, how far the own arcs (OWN.arcs, Liberty
# timing groups in pin groups) lie from the timer's model (MODEL.lib):
# own less model, in ps, over the ports that both have. Output tables are
# split at 23 fF of load.
import re
import sys


def parse(path):
    values = {}
    pin = kind = group = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.search(r'timing_type\s*:\s*(\w+)', line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r'\s*(\w+)\(\w+\)\s*\{', line)
            if match:
                group = match.group(1)
                continue
            match = re.search(r'index_1\("([^"]+)"\)', line)
            if match and pin:
                values[(pin, kind, group, "index")] = [float(x) for x in match.group(1).split(",")]
                continue
            match = re.search(r'values\("([^"]+)"\)', line)
            if match and pin:
                values[(pin, kind, group, "values")] = [float(x) for x in match.group(1).split(",")]
    return values


def main():
    model = parse(sys.argv[1])
    own = parse(sys.argv[2])
    differences = {}
    missing = 0
    for key, numbers in own.items():
        pin, kind, group, what = key
        if what != "values":
            continue
        if key not in model:
            missing += 1
            continue
        index = model.get((pin, kind, group, "index"), [0.0] * len(numbers))
        if own.get((pin, kind, group, "index"), index) != index:
            sys.exit(f"{pin} {kind} {group}: own arcs at other loads than the model's")
        for load, mine, theirs in zip(index, numbers, model[key]):
            part = "" if kind not in ("rising_edge", "falling_edge") else (" under 23 fF" if load < 23 else " at 23 fF and more")
            differences.setdefault(f"{kind} {group}{part}", []).append(mine - theirs)
    pins = {key[0] for key in own}
    print(f"ports with own arcs: {len(pins)}; own tables without a model table: {missing}")
    for name in sorted(differences):
        values = differences[name]
        print(f"{name}: {len(values)} values, own less model {min(values):+.3f} to {max(values):+.3f} ps")
    if not differences:
        sys.exit("nothing compared")


if __name__ == "__main__":
    main()
