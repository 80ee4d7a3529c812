#!/usr/bin/python3
"""Write zero-delay Verilog models of the cells of a Liberty library."""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\'\[\]]+|[{}():;,]')


def parse_groups(text):
    """Liberty groups as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                attributes[name] = value.strip('"')
                continue
            if tokens[position] != "(":
                sys.exit("Liberty parse error near %s %s" % (name, " ".join(tokens[position:position + 5])))
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(name, values))
            elif tokens[position] == ";":
                position += 1
                attributes.setdefault(name, values)
        position += 1
        return (kind, arguments, attributes, children)

    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


EXPRESSION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def expression(text):
    """Liberty Boolean function to Verilog."""
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        sys.exit("cannot read function %r" % text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            result = "~" + primary()
        elif token == "(":
            result = "(" + disjunction() + ")"
            position += 1
        elif token in ("0", "1"):
            result = "1'b" + token
        else:
            result = token
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = "~(" + result + ")"
        return result

    def conjunction():
        nonlocal position
        result = primary()
        while position < len(tokens):
            if tokens[position] in ("*", "&"):
                position += 1
                result += " & " + primary()
            elif tokens[position] == "^":
                position += 1
                result += " ^ " + primary()
            elif tokens[position] not in ("+", "|", ")"):
                result += " & " + primary()
            else:
                break
        return result

    def disjunction():
        nonlocal position
        result = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            result += " | " + conjunction()
        return result

    result = disjunction()
    if position != len(tokens):
        sys.exit("cannot read function %r" % text)
    return result


def cell_model(cell):
    _, (name,), attributes, children = cell
    pins = [child for child in children if child[0] == "pin"]
    inputs = [pin[1][0] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    lines = ["module %s (" % name]
    ports = ["  input  wire %s" % pin for pin in inputs] + ["  output wire %s" % pin[1][0] for pin in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    # Storage
    for child in children:
        kind, arguments, group_attributes, _ = child
        if kind not in ("ff", "latch"):
            continue
        state, inverse = arguments
        lines.append("  reg %s;" % state)
        clear = group_attributes.get("clear")
        preset = group_attributes.get("preset")
        if clear:
            lines.append("  wire %s_clear = %s;" % (state, expression(clear)))
        if preset:
            lines.append("  wire %s_preset = %s;" % (state, expression(preset)))
        if kind == "ff":
            lines.append("  wire %s_clock = %s;" % (state, expression(group_attributes["clocked_on"])))
            events = ["posedge %s_clock" % state]
            if clear:
                events.append("posedge %s_clear" % state)
            if preset:
                events.append("posedge %s_preset" % state)
            lines.append("  always @(%s)" % " or ".join(events))
            update = "%s <= %s;" % (state, expression(group_attributes["next_state"]))
            assign = "<="
        else:
            lines.append("  always_latch")
            update = "if (%s) %s = %s;" % (expression(group_attributes["enable"]), state,
                                           expression(group_attributes["data_in"]))
            assign = "="
        branches = []
        if clear:
            branches.append("if (%s_clear) %s %s 1'b0;" % (state, state, assign))
        if preset:
            branches.append("if (%s_preset) %s %s 1'b1;" % (state, state, assign))
        branches.append(update)
        lines.append("    " + "\n    else ".join(branches))
        lines.append("  wire %s = ~%s;" % (inverse, state))

    # Clock gate, which the library gives as a state table
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        if gating == "latch_posedge_precontrol" and set(inputs) == {"CLK", "GATE", "SCE"}:
            enable = "GATE | SCE"
        elif gating == "latch_posedge" and set(inputs) == {"CLK", "GATE"}:
            enable = "GATE"
        else:
            sys.exit("%s: no model for clock gate %s" % (name, gating))
        lines.append("  reg enable;")
        lines.append("  always_latch")
        lines.append("    if (!CLK) enable = %s;" % enable)
        lines.append("  assign GCLK = CLK & enable;")
    elif any(child[0] == "statetable" for child in children):
        sys.exit("%s: no model for its state table" % name)

    # Outputs
    for pin in outputs:
        pin_name = pin[1][0]
        function = pin[2].get("function")
        if gating and pin_name == "GCLK":
            continue
        if function is None:
            sys.exit("%s: output %s has no function" % (name, pin_name))
        value = expression(function)
        if "three_state" in pin[2]:
            value = "(%s) ? 1'bz : %s" % (expression(pin[2]["three_state"]), value)
        lines.append("  assign %s = %s;" % (pin_name, value))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = parse_groups(open(arguments.liberty).read())
    models = [cell_model(cell) for cell in library[3] if cell[0] == "cell"]
    with open(arguments.out, "w") as out:
        out.write("// Generated by scripts/liberty_models.py from %s\n" % arguments.liberty.split("/")[-1])
        out.write("`timescale 1ns/1ps\n\n")
        out.write("\n\n".join(models) + "\n")
    print("%d cell models written to %s" % (len(models), arguments.out))


if __name__ == "__main__":
    main()
