#!/usr/bin/env python3
# ============================================================================
# units.py  Cells by unit from the synthesis report by module
# ============================================================================

import re
import sys
from collections import Counter, OrderedDict


def parse(path):
    modules = OrderedDict()
    total = None
    name = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"=== (.*) ===$", line.strip())
        if header:
            name = header.group(1)
            in_submodules = False
            if name != "design hierarchy":
                modules[name] = {"cells": None, "area": 0.0, "boxes": 0, "box_area": 0.0, "subs": {}}
            continue
        if name is None:
            continue
        cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        if cells:
            if name == "design hierarchy":
                total = int(cells.group(1))
            else:
                modules[name]["cells"] = int(cells.group(1))
                modules[name]["area"] = float(cells.group(2))
            continue
        if name == "design hierarchy":
            continue
        box = re.match(r"\s+(\d+)\s+([\d.]+)\s+(fpu_tile)$", line)
        if box:
            modules[name]["boxes"] = int(box.group(1))
            modules[name]["box_area"] = float(box.group(2))
            continue
        if re.match(r"\s+\d+\s+-\s+submodules$", line):
            in_submodules = True
            continue
        sub = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if sub and in_submodules:
            modules[name]["subs"][sub.group(2)] = int(sub.group(1))
    return modules, total


def unit_of(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: units.py REPORT TOP")
    report, top = sys.argv[1], sys.argv[2]
    modules, total = parse(report)
    if top not in modules or total is None:
        sys.exit(f"UNITS FAIL {report}: no module {top} or no design total")
    missing = [name for name, module in modules.items() if module["cells"] is None]
    if missing:
        sys.exit(f"UNITS FAIL {report}: no cell count for {missing[0]}")

    copies = Counter()

    def walk(name, count):
        if name not in modules:
            sys.exit(f"UNITS FAIL {report}: submodule {name} has no section")
        copies[name] += count
        for sub, number in modules[name]["subs"].items():
            walk(sub, count * number)

    walk(top, 1)

    units = OrderedDict()
    boxes = 0
    for name, count in copies.items():
        module = modules[name]
        instances, cells, area = units.get(unit_of(name), (0, 0, 0.0))
        units[unit_of(name)] = (instances + count,
                                cells + count * (module["cells"] - module["boxes"]),
                                area + count * (module["area"] - module["box_area"]))
        boxes += count * module["boxes"]

    cells = sum(unit[1] for unit in units.values())
    if cells + boxes != total:
        sys.exit(f"UNITS FAIL {report}: units add up to {cells} cells and {boxes} tiles, "
                 f"the design to {total}")

    print(f"{'unit':24s} {'copies':>6s} {'cells':>8s} {'area um2':>10s} {'share':>6s}")
    for name, (instances, unit_cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name:24s} {instances:6d} {unit_cells:8d} {area:10.1f} {100.0 * unit_cells / cells:5.1f}%")
    print(f"{'total':24s} {'':6s} {cells:8d}")
    print(f"UNITS PASS {top} {cells} cells")


if __name__ == "__main__":
    main()
