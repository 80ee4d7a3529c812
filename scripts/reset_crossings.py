#!/usr/bin/python3
# Reset-domain crossings: registers that load from same-clock logic cleared at once by a reset that does not clear them

import argparse
import json
import os
import re
import subprocess
import sys

# Kit cells in the RTL
# The clock gate is a latch and an AND, so that a clock traced through it follows the clock
# side; the latch is the enable side.
KIT_CELLS = """// Kit cells of the RTL, for the reset crossings check
module sg13g2_mux2_2 (input A0, input A1, input S, output X); assign X = S ? A1 : A0; endmodule
module sg13g2_inv_4 (input A, output Y); assign Y = ~A; endmodule
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); logic enable;
  always_latch if (!CLK) enable = GATE | SCE; assign GCLK = CLK & enable; endmodule
"""

# Constants only
# opt_merge is left out, since it merges the like first stages of different synchronizers and
# the report needs their names. Enables stay in the data, since folding them renames registers.
OPTIMIZE = "opt_expr\nopt_muxtree\nopt_clean\nopt_dff -nodffe -nosdff\n" * 3

FLOPS = set("$dff $dffe $adff $adffe $sdff $sdffe $sdffce $dffsr $dffsre $aldff $aldffe".split())
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr"}
ASYNC_PINS = ("ARST", "SET", "CLR", "ALOAD", "AD")
DATA_PINS = ("D", "EN", "SRST")
BITWISE = set("$and $or $xor $xnor $not $pos $buf $mux $pmux $bwmux".split())
COMBINATIONAL = BITWISE | set(
    "$neg $add $sub $mul $div $mod $divfloor $modfloor $pow $shl $shr $sshl $sshr $shift $shiftx $eq $ne $eqx "
    "$nex $lt $le $gt $ge $logic_and $logic_or $logic_not $reduce_and $reduce_or $reduce_xor $reduce_xnor "
    "$reduce_bool $bmux $demux $concat $slice $lut $sop $alu $lcu $fa $macc $tribuf".split())
SINKS = set("$check $assert $assume $cover $live $fair $print $memwr_v2 $meminit_v2 $scopeinfo".split())


class Refused(Exception):
    pass


# Wrapper with the tied ports
def write_wrapper(top, files, ties, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", "\n".join(open(name).read() for name in files), flags=re.S)
    header = re.search(r"\bmodule\s+%s\b\s*((?:import[^;]*;\s*)*)\((.*?)\)\s*;" % top, text, re.S)
    if not header:
        raise Refused(f"no ANSI header without parameters of module {top} in the design files")
    ports, prefix = [], ""
    for item in header.group(2).split(","):
        declaration = re.fullmatch(r"\s*(.*?)\s*(\w+)\s*", item, re.S)
        prefix = (" ".join(declaration.group(1).split()) or prefix) if declaration else ""
        if not re.match(r"(input|output|inout)\b", prefix):
            raise Refused(f"unparsed port declaration '{item.strip()}' of {top}")
        ports.append((prefix, declaration.group(2)))
    missing = set(ties) - {name for _, name in ports}
    if missing:
        raise Refused(f"no port {', '.join(sorted(missing))} on {top} to tie to 0")
    kept = ",\n".join(f"  {prefix} {name}" for prefix, name in ports if name not in ties)
    tied = "".join(f", .{tie}(1'b0)" for tie in ties)
    with open(path, "w") as stream:
        stream.write(f"// {top} with {', '.join(ties) or 'no port'} tied to 0, for the reset crossings check\n"
                     f"module rdc_wrapper\n  {header.group(1).strip()}\n(\n{kept}\n);\n\n"
                     f"  {top} u_top (.*{tied});\n\nendmodule\n")


# Flat netlist
def build_netlist(args, files):
    for name in files + args.liberty:
        if not os.path.isfile(name):
            raise Refused(f"no file {name}")
    cells, wrapper, netlist, script, log = (os.path.join(args.out, name) for name in
                                            ("kit_cells.sv", "wrapper.sv", "netlist.json", "netlist.ys", "yosys.log"))
    with open(cells, "w") as stream:
        stream.write(KIT_CELLS)
    write_wrapper(args.top, files, args.tie, wrapper)
    with open(script, "w") as stream:
        stream.write("# Flat netlist for the reset crossings check\n")
        stream.write("".join(f"read_liberty -lib {name}\n" for name in args.liberty))
        stream.write(f"read_slang -j {args.threads} {' '.join(files + [cells, wrapper])} --top rdc_wrapper\n")
        stream.write("hierarchy -check -top rdc_wrapper\nproc\nflatten\n" + OPTIMIZE + f"write_json {netlist}\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True,
                            env=dict(os.environ, YOSYS_MAX_THREADS=str(args.threads)), timeout=1800)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        raise Refused(f"yosys failed with status {result.returncode}, log in {log}")
    return netlist


# Bit graph
def read_netlist(path):
    try:
        design = json.load(open(path))
        module = design["modules"]["rdc_wrapper"]
    except (OSError, ValueError, KeyError) as error:
        raise Refused(f"unreadable netlist {path}: {error}")
    boxes = {name for name, body in design["modules"].items() if "blackbox" in body.get("attributes", {})}
    fanin, leaves, elements = {}, {}, []
    for name, port in module["ports"].items():
        leaves.update((bit, ("port", name)) for bit in port["bits"] if port["direction"] != "output")
    for name, cell in module["cells"].items():
        kind, pins, directions = cell["type"], cell["connections"], cell.get("port_directions", {})
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction != "input"]
        if kind in FLOPS or kind in LATCHES:
            element = {"cell": name, "latch": kind in LATCHES, "pins": pins, "src": cell["attributes"].get("src", ""),
                       "async": [pin for pin in ASYNC_PINS if pin in pins], "index": len(elements)}
            elements.append(element)
            leaves.update((bit, ("element", element)) for bit in pins["Q"])
        elif kind in boxes:
            box = name.removeprefix("u_top.")
            leaves.update((bit, ("port", f"{box}.{pin}")) for pin in outputs for bit in pins[pin])
        elif kind == "$memrd_v2" and not int(cell["parameters"]["CLK_ENABLE"], 2):
            fanin.update((bit, pins["ADDR"] + pins["EN"]) for bit in pins["DATA"])
        elif kind in COMBINATIONAL:
            # A narrower operand of a bitwise cell is extended by its top bit, so that bit feeds every upper one.
            for pin in outputs:
                width = len(pins[pin])
                for index, bit in enumerate(pins[pin]):
                    fanin[bit] = [b for p in inputs for b in (pins[p][index::width] or pins[p][-1:]
                                  if kind in BITWISE and (p != "S" or kind == "$bwmux") else pins[p])]
        elif kind not in SINKS:
            raise Refused(f"unknown cell type {kind} ({name})")

    # Register names
    # A cell that opt made out of a slice of a register has no name of its own, so it takes the
    # narrowest public wire that holds most of its bits.
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"] if not net["hide_name"] else []:
            names.setdefault(bit, []).append((name, len(net["bits"])))
    for element in elements:
        held = [entry for bit in element["pins"]["Q"] for entry in names.get(bit, [])]
        best = min(set(held), default=(element["cell"], 0), key=lambda entry: (-held.count(entry), entry[1], entry[0]))
        driver = re.fullmatch(r"(.*?)\$driver\$([^$]*).*", element["cell"])
        element["name"] = (driver.group(1) + driver.group(2) if driver else best[0]).removeprefix("u_top.")
    return fanin, leaves, elements


# Leaves behind a list of bits
def make_cone(fanin, leaves):
    memo = {}

    def cone(bit):
        stack, busy = [(bit, False)], set()
        while stack:
            node, done = stack.pop()
            if node in memo:
                continue
            if done:
                memo[node] = frozenset().union(*[memo[source] for source in fanin[node]])
                busy.discard(node)
            elif isinstance(node, str) or node in leaves or node not in fanin:
                memo[node] = frozenset([node] if node in leaves else [])
            elif node in busy:
                raise Refused(f"combinational loop through net bit {node}")
            else:
                busy.add(node)
                stack.append((node, True))
                stack.extend((source, False) for source in fanin[node] if source not in memo)
        return memo[bit]

    return lambda bits: [(bit, *leaves[bit]) for bit in frozenset().union(*[cone(bit) for bit in bits])]


def analyze(fanin, leaves, elements):
    cone = make_cone(fanin, leaves)
    flops = [element for element in elements if not element["latch"]]

    # Clock roots
    for flop in flops:
        flop["clock"] = {leaf if kind == "port" else leaf["name"] for _, kind, leaf in cone(flop["pins"]["CLK"])
                         if kind == "port" or not leaf["latch"]}
        if not flop["clock"]:
            raise Refused(f"no clock root for {flop['name']} ({flop['src']})")

    # Reset roots
    def reset_roots(element, path=()):
        if element["index"] in path:
            raise Refused(f"reset loop through {element['name']}")
        if "roots" not in element:
            roots = set()
            for bit, kind, leaf in cone([bit for pin in element["async"] for bit in element["pins"][pin]]):
                if kind == "port" or leaf["latch"]:
                    roots.add(("asynchronous", leaf if kind == "port" else leaf["name"]))
                elif leaf["async"]:
                    roots |= reset_roots(leaf, path + (element["index"],))
                else:
                    roots.add(("synchronous", leaf["name"]))
            if not roots:
                raise Refused(f"no reset root for {element['name']} ({element['src']})")
            element["roots"] = roots
        return element["roots"]

    # Pairs
    # The first stage of a synchronizer is left out only as the source of the stage after it.
    # Through logic it feeds a register like any other source, as a reset-set flag does.
    listed, counts = {}, {"judged": set(), "no reset": set(), "cross clock": set(), "first stage": set()}
    for flop in flops:
        counts["judged" if flop["async"] else "no reset"].add(flop["name"])
        if not flop["async"]:
            continue
        cleared = {root for kind, root in reset_roots(flop) if kind != "synchronous"}
        for _, kind, source in cone([bit for pin in DATA_PINS for bit in flop["pins"].get(pin, [])]):
            if kind == "port" or source["latch"] or not source["async"]:
                continue
            if not source["clock"] & flop["clock"]:
                counts["cross clock"].add((source["name"], flop["name"]))
                continue
            foreign = {root for kind, root in reset_roots(source) if kind == "asynchronous"} - cleared
            if not foreign:
                continue
            constant = all(isinstance(bit, str) for bit in source["pins"]["D"])
            if constant and set(flop["pins"]["D"]) <= set(source["pins"]["Q"]):
                counts["first stage"].add((source["name"], flop["name"]))
                continue
            entry = listed.setdefault(flop["name"], {"flop": flop, "sources": {}})
            entry["sources"].setdefault(source["name"], set()).update(foreign)
    counts["no reset"] -= counts["judged"]
    return listed, {key: len(value) for key, value in counts.items()}


# Report
def write_report(top, listed, counts, path):
    lines = [f"Reset crossings into registers from logic cleared at once by a reset that does not clear them, top {top}", ""]
    for name, entry in sorted(listed.items()):
        lines += [name, f"  clock    {', '.join(sorted(entry['flop']['clock']))}"]
        lines += [f"  reset    {root} ({kind})" for kind, root in sorted(entry["flop"]["roots"])]
        lines += [f"  from     {source}, cleared at once by {', '.join(sorted(roots))}"
                  for source, roots in sorted(entry["sources"].items())] + [""]
    lines.append(f"summary: {counts['judged']} flops judged, {counts['no reset']} flops without an asynchronous "
                 f"reset not judged as loading registers, {counts['cross clock']} cross-clock pairs left out, "
                 f"{counts['first stage']} synchronizer stages left out, {len(listed)} registers listed")
    lines.append("RDC FAIL" if listed else "RDC PASS")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with top and files")
    parser.add_argument("--top", help="top other than the design's")
    parser.add_argument("--liberty", action="append", default=[], help="black boxes")
    parser.add_argument("--tie", action="append", help="port tied to 0, test_mode and scan_en unless given")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.tie = args.tie if args.tie is not None else ["test_mode", "scan_en"]
    try:
        design = json.load(open(args.design))
        args.top, files = args.top or design["top"], design["files"]
        os.makedirs(args.out, exist_ok=True)
        listed, counts = analyze(*read_netlist(build_netlist(args, files)))
    except (Refused, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"reset crossings: {error}\nRDC ERROR")
        return 2
    write_report(args.top, listed, counts, os.path.join(args.out, "reset_crossings.txt"))
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main())
