#!/usr/bin/python3
"""Idle standard-cell power against the sustained workload's, from scripts/cell_power.tcl results."""

import argparse
import re
import sys

WINDOW_OPEN = re.compile(r"^POWER window opens at ([0-9.]+) ns, (.*)$")
WINDOW_CLOSE = re.compile(r"^POWER window closes at ([0-9.]+) ns, (.*)$")
RESULT = re.compile(r"^(\S+) cells_mw ([0-9.]+) internal_mw (-?[0-9.]+) switching_mw (-?[0-9.]+) "
                    r"leakage_mw (-?[0-9.]+) macros (\d+) macro_mw ([0-9.]+) annotated_pct ([0-9.]+)$")


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def read_run(name, log_path, result_paths):
    try:
        log_lines = open(log_path).read().splitlines()
    except OSError as error:
        fail(f"{name} run: {error}")
    opened = [m for m in map(WINDOW_OPEN.match, log_lines) if m]
    closed = [m for m in map(WINDOW_CLOSE.match, log_lines) if m]
    if len(opened) != 1 or len(closed) != 1:
        fail(f"{name} run: {log_path} does not hold exactly one window")
    verdict = [line for line in log_lines if line.startswith("BENCH ")]
    if verdict != ["BENCH PASS"]:
        fail(f"{name} run: the testbench did not pass on the netlist ({log_path})")

    scopes = {}
    parasitics = set()
    for path in result_paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"{name} run: {error}")
        for line in lines:
            match = RESULT.match(line)
            if match:
                scopes[match.group(1)] = match
            elif line.startswith("parasitics "):
                parasitics.add(line[len("parasitics "):])
            elif line.strip() and not line.startswith("#"):
                fail(f"{name} run: unread line in {path}: {line}")
    if not scopes:
        fail(f"{name} run: no power in {' '.join(result_paths)}")
    return {
        "start": float(opened[0].group(1)),
        "end": float(closed[0].group(1)),
        "open_note": opened[0].group(2),
        "close_note": closed[0].group(2),
        "scopes": scopes,
        "cells_mw": sum(float(m.group(2)) for m in scopes.values()),
        "macro_mw": sum(float(m.group(7)) for m in scopes.values()),
        "annotated": min(float(m.group(8)) for m in scopes.values()),
        "parasitics": parasitics,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--idle", nargs="+", required=True, help="cell_power.tcl results of the idle run")
    parser.add_argument("--workload-log", required=True)
    parser.add_argument("--workload", nargs="+", required=True, help="cell_power.tcl results of the workload run")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--method", required=True)
    parser.add_argument("--figure", required=True, help="file for the figure and its basis")
    args = parser.parse_args()

    idle = read_run("idle", args.idle_log, args.idle)
    workload = read_run("workload", args.workload_log, args.workload)
    if set(idle["scopes"]) != set(workload["scopes"]):
        fail("the runs were analysed over different scopes")
    if workload["cells_mw"] <= 0.0:
        fail("workload power is zero")

    ratio_pct = 100.0 * idle["cells_mw"] / workload["cells_mw"]
    lines = [f"idle_power_pct {ratio_pct:.2f} (limit {args.limit_pct:g})"]
    for name, run in (("idle", idle), ("workload", workload)):
        lines.append(f"{name}: run test={name}, window {run['start']:.1f} to {run['end']:.1f} ns "
                     f"[{run['open_note']}; {run['close_note']}], "
                     f"standard cells {run['cells_mw']:.3f} mW, macros left out {run['macro_mw']:.3f} mW, "
                     f"at least {run['annotated']:.1f}% of pins annotated")
        for scope, match in sorted(run["scopes"].items()):
            lines.append(f"  {scope}: {float(match.group(2)):.3f} mW (internal {float(match.group(3)):.3f}, "
                         f"switching {float(match.group(4)):.3f}, leakage {float(match.group(5)):.4f})")
    lines.append(f"method: {args.method}; parasitics "
                 f"{', '.join(sorted(idle['parasitics'] | workload['parasitics']))}")
    text = "\n".join(lines) + "\n"
    with open(args.figure, "w") as figure:
        figure.write(text)
    print(text, end="")
    if ratio_pct > args.limit_pct:
        fail(f"idle standard-cell power is {ratio_pct:.2f}% of the workload's, above {args.limit_pct:g}%")
    print(f"IDLE POWER PASS: {ratio_pct:.2f}% against {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
