#!/usr/bin/env python3
# usage: python3 scripts/unit_cells.py build/flow/results/asap7/mfp_top/base/1_2_yosys.v mfp_top
import collections
import re
import sys

KIT_SUFFIXES = ("_R", "_L", "_SL")
FLIP_FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        instances = re.findall(r"^\s*([A-Za-z_\\][^\s(]*)\s+(\\?\S+)\s*\(", match.group(2), re.M)
        modules[match.group(1)] = [
            (cell, name) for cell, name in instances
            if cell not in ("module", "input", "output", "inout", "wire", "assign")
        ]
    return modules


def leaf_cells(modules, module):
    cells = collections.Counter()
    for cell, _ in modules[module]:
        cells += leaf_cells(modules, cell) if cell in modules else collections.Counter([cell])
    return cells


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    modules = read_modules(netlist)

    units = []
    outside = collections.Counter()
    for cell, name in modules[top]:
        if cell in modules:
            units.append((name.lstrip("\\"), cell.lstrip("\\").split("$")[0], leaf_cells(modules, cell)))
        else:
            outside[cell] += 1
    units.append(("", "outside the units", outside))

    print(f"{'instance':24s} {'unit':20s} {'cells':>7s} {'flops':>7s}  macros")
    total_cells = total_flops = 0
    for name, unit, cells in units:
        standard = sum(count for cell, count in cells.items() if cell.endswith(KIT_SUFFIXES))
        flops = sum(count for cell, count in cells.items() if FLIP_FLOP.match(cell))
        macros = {cell: count for cell, count in cells.items() if not cell.endswith(KIT_SUFFIXES)}
        total_cells += standard
        total_flops += flops
        print(f"{name:24s} {unit:20s} {standard:7d} {flops:7d}  {macros or ''}")
    print(f"{'':24s} {'total':20s} {total_cells:7d} {total_flops:7d}")


if __name__ == "__main__":
    main()
