#!/usr/bin/env python3
"""Idle against workload standard-cell power by module and cell class."""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh])")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|delaybuf)_")


def fail(message):
    print(f"POWER GROUPS FAIL: {message}")
    sys.exit(1)


def cell_class(instance, cell):
    if CLOCK_GATE.match(cell) or CLOCK_NAME.search(instance):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "register"
    return "logic"


def instance_names(sources):
    names = set()
    for source in sources:
        with open(source) as stream:
            names.update(re.findall(r"\b(u_\w+)\s*\(", stream.read()))
    if not names:
        fail("no instance names in the RTL")
    return sorted(names, key=len, reverse=True)


def module_of(instance, names, depth):
    # The power netlist flattens hierarchy into names joined by underscores, and cells
    # that the flow adds carry their net's module after a prefix (clkbuf_leaf_12_u_link_...)
    start = instance.find("u_")
    path = []
    while start >= 0 and len(path) < depth:
        match = next((name for name in names if instance.startswith(name, start)
                      and instance[start + len(name):start + len(name) + 1] in ("_", "")), None)
        if match is None:
            break
        path.append(match)
        start += len(match) + 1
        if not instance.startswith("u_", start):
            break
    return "/".join(path) if path else "(top)"


def read_table(path, names, depth):
    groups = defaultdict(float)
    total = 0.0
    rows = 0
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path} line {number}: {line.strip()}")
            instance, cell, watts = fields
            try:
                power = float(watts)
            except ValueError:
                fail(f"{path} line {number}: power {watts}")
            key = (module_of(instance, names, depth), cell_class(instance, cell))
            groups[key] += power
            total += power
            rows += 1
    if rows == 0:
        fail(f"{path} has no cells")
    return groups, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--top", type=int, default=25)
    arguments = parser.parse_args()

    names = instance_names(arguments.rtl)
    idle, idle_total = read_table(arguments.idle, names, arguments.depth)
    workload, workload_total = read_table(arguments.workload, names, arguments.depth)

    print(f"{'module':40} {'class':9} {'idle mW':>9} {'load mW':>9} {'idle %':>7}")
    keys = sorted(set(idle) | set(workload), key=lambda key: -idle.get(key, 0.0))
    for module, kind in keys[:arguments.top]:
        idle_mw = 1000 * idle.get((module, kind), 0.0)
        load_mw = 1000 * workload.get((module, kind), 0.0)
        ratio = f"{100 * idle_mw / load_mw:7.1f}" if load_mw > 0 else "      -"
        print(f"{module:40} {kind:9} {idle_mw:9.3f} {load_mw:9.3f} {ratio}")

    print()
    for kind in ("clock", "register", "logic"):
        idle_mw = 1000 * sum(value for (module, cls), value in idle.items() if cls == kind)
        load_mw = 1000 * sum(value for (module, cls), value in workload.items() if cls == kind)
        print(f"{'all':40} {kind:9} {idle_mw:9.3f} {load_mw:9.3f} {100 * idle_mw / load_mw:7.1f}")
    print(f"{'all':40} {'total':9} {1000 * idle_total:9.3f} {1000 * workload_total:9.3f} "
          f"{100 * idle_total / workload_total:7.1f}")


if __name__ == "__main__":
    main()
