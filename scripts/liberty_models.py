#!/usr/bin/env python3
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = []
    stack = []
    with opener(path, "rt") as text:
        for line in text:
            opens = line.count("{")
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                record = None
                if kind == "cell":
                    record = {"name": name, "pins": {}, "state": None, "gating": None}
                    cells.append(record)
                elif kind == "pin" and stack and stack[-1][0] == "cell":
                    record = {}
                    stack[-1][1]["pins"][name] = record
                elif kind in ("ff", "latch") and stack and stack[-1][0] == "cell":
                    record = {"kind": kind, "variables": [v.strip() for v in name.split(",")]}
                    stack[-1][1]["state"] = record
                stack.append((kind, record))
                opens -= 1
            stack.extend([("other", None)] * opens)
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1][1] is not None:
                key, value = attribute.groups()
                if stack[-1][0] == "cell" and key == "clock_gating_integrated_cell":
                    stack[-1][1]["gating"] = value
                elif stack[-1][0] != "cell":
                    stack[-1][1][key] = value.strip()
            del stack[len(stack) - line.count("}"):]
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b[01]\b", lambda constant: "1'b" + constant.group(), text)
    # Liberty also writes AND as two operands side by side
    text = re.sub(r"([\w)'])\s+(?=[\w(~])", r"\1 & ", text)
    return text


def edge(function):
    function = function.strip()
    if re.fullmatch(r"!\s*\w+", function):
        return "negedge " + function.lstrip("!").strip()
    if re.fullmatch(r"\w+", function):
        return "posedge " + function
    raise ValueError("unsupported clock expression " + function)


def model(cell, kept):
    pins = cell["pins"]
    ports = [p for p in pins if pins[p].get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (cell["name"], ", ".join(ports))]
    for pin in ports:
        lines.append("  %s %s;" % (pins[pin]["direction"], pin))

    state = cell["state"]
    if state:
        held, inverse = state["variables"]
        lines.append("  reg %s;" % held)
        lines.append("  wire %s = ~%s;" % (inverse, held))
        if state["kind"] == "ff":
            events = [edge(state["clocked_on"])]
            branches = []
            for role, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if role in state:
                    lines.append("  wire %s = %s;" % (role, expression(state[role])))
                    events.append("posedge " + role)
                    branches.append("if (%s) %s <= %s;" % (role, held, value))
            if len(branches) == 2:
                both = {"L": "1'b0", "H": "1'b1"}.get(state.get("clear_preset_var1"), "1'bx")
                branches.insert(0, "if (clear & preset) %s <= %s;" % (held, both))
            branches.append("%s <= %s;" % (held, expression(state["next_state"])))
            body = " else ".join(branches)
            lines.append("  always @(%s) %s" % (" or ".join(events), body))
        else:
            lines.append("  always @* if (%s) %s = %s;" % (
                expression(state["enable"]), held, expression(state["data_in"])))

    if cell["gating"]:
        # The kit writes its clock gates as a statetable, so the gate is built from the pin roles instead.
        clock = next(p for p in ports if pins[p].get("clock_gate_clock_pin") == "true")
        enables = [p for p in ports if pins[p].get("clock_gate_enable_pin") == "true"
                   or pins[p].get("clock_gate_test_pin") == "true"]
        internal = next(p for p in pins if pins[p].get("direction") == "internal")
        if not cell["gating"].startswith("latch_posedge"):
            raise ValueError("unsupported clock gate " + cell["gating"])
        lines.append("  reg %s;" % internal)
        lines.append("  always @* if (!%s) %s = %s;" % (clock, internal, " | ".join(enables)))

    for pin in ports:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if pins[pin]["direction"] == "output" and function:
            if not state and not cell["gating"] and not kept.match(cell["name"]):
                function = "X"
            lines.append("  assign %s = %s;" % (pin, "1'bx" if function == "X" else expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    # With --keep PATTERN, gates whose names do not match drive X. A shift simulation then skips the
    # functional logic, and a chain that passed through such a gate could only fail.
    kept = re.compile(".")
    if sys.argv[1] == "--keep":
        kept = re.compile(sys.argv[2])
        del sys.argv[1:3]
    output, libraries = sys.argv[1], sys.argv[2:]
    written = set()
    with open(output, "w") as verilog:
        verilog.write("// Generated by scripts/liberty_models.py from the Liberty files below. Do not edit.\n")
        for library in libraries:
            verilog.write("// %s\n" % library)
        if kept.pattern != ".":
            verilog.write("// Gates that do not match %s drive X.\n" % kept.pattern)
        for library in libraries:
            for cell in read_cells(library):
                if cell["name"] in written:
                    continue
                written.add(cell["name"])
                verilog.write("\n" + model(cell, kept) + "\n")
    if not written:
        sys.exit("no cell found in the Liberty files given")
    print("%d cell models written to %s" % (len(written), output))


if __name__ == "__main__":
    main()
