import argparse
import re
import sys

TABLES = {"cell_rise": ("rise", "arrival"), "rise_transition": ("rise", "slew"),
          "cell_fall": ("fall", "arrival"), "fall_transition": ("fall", "slew")}


def read_loads(path):
    """Arrival and slew at each output port, clock source, edge and external load."""
    figures = {}
    with open(path) as lines:
        for line in lines:
            port, clock, edge, load, arrival, slew = line.split()
            figures.setdefault((port, clock, edge), {})[float(load)] = {"arrival": float(arrival), "slew": float(slew)}
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="model from write_timing_model")
    parser.add_argument("--loads", required=True, help="flat block's output figures at each port load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_loads(args.loads)
    clocks = {clock for _, clock, _ in figures}
    loads = sorted({load for table in figures.values() for load in table})
    if not figures or loads[0] != 0:
        sys.exit("FAIL no output figures, or none without a load")
    for key, table in figures.items():
        if sorted(table) != loads:
            sys.exit(f"FAIL {' '.join(key)}: figures at {len(table)} of {len(loads)} loads")

    # CLOCK-TO-OUTPUT TABLES
    # Each table is indexed by the pin's own capacitance plus the external load, as the writer's are, and holds
    # the flat block's arrival or slew at the port under that load.
    pin = direction = capacitance = related = kind = table = None
    count = 0
    rewritten = set()
    kept = {}
    lines = []
    with open(args.liberty) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)', text)
            if match:
                pin, direction, capacitance, related, kind = match.group(1), None, None, None, None
            match = re.match(r"direction : (\w+);", text)
            if match:
                direction = match.group(1)
            match = re.match(r"capacitance : ([-0-9.eE+]+);", text)
            if match and pin:
                capacitance = float(match.group(1))
            match = re.match(r'related_pin : "([^"]+)";', text)
            if match:
                related = match.group(1)
            match = re.match(r"timing_type : (\w+);", text)
            if match:
                kind = match.group(1)
            match = re.match(r"(\w+)\(\w+\) \{", text)
            if match and match.group(1) in TABLES and related in clocks:
                if kind != "rising_edge":
                    sys.exit(f"FAIL {pin}: {kind} arc to {related}, only rising_edge arcs are characterized")
                if (pin, related, TABLES[match.group(1)][0]) not in figures:
                    sys.exit(f"FAIL {pin}: arc to {related} but no {TABLES[match.group(1)][0]} figure in the flat block")
                table = match.group(1)
                count += 1
            elif match and match.group(1) in TABLES and direction == "output":
                kept[(pin, related)] = kept.get((pin, related), 0) + 1
            if table and text.startswith(("index_1(", "values(")):
                if not text.endswith(");"):
                    sys.exit(f"FAIL {pin}: {table} table over more than one line")
                edge, field = TABLES[table]
                column = figures[(pin, related, edge)]
                if text.startswith("index_1("):
                    numbers = [capacitance + load for load in loads]
                else:
                    numbers = [column[load][field] for load in loads]
                    rewritten.add((pin, related, edge))
                indent = line[:len(line) - len(line.lstrip())]
                name = text[:text.index("(")]
                line = f'{indent}{name}("{", ".join(f"{number:.5f}" for number in numbers)}");\n'
            if table and text == "}":
                table = None
            lines.append(line)

    with open(args.out, "w") as out:
        out.writelines(lines)
    ports = {pin for pin, _, _ in rewritten}
    print(f"{count} clock-to-output tables of {len(ports)} ports from the flat block at loads "
          f"{' '.join(f'{load:g}' for load in loads)} fF")
    for (pin, related), tables in sorted(kept.items()):
        print(f"kept as written: {tables} tables of {pin} against {related}")
    missing = sorted(key for key in figures if key not in rewritten and key[0] in ports)
    for port, clock, edge in missing:
        print(f"FAIL {port} {edge} against {clock}: flat block figure with no arc")
    if missing:
        sys.exit(1)
    print("OUTPUT TABLES written")


if __name__ == "__main__":
    main()
