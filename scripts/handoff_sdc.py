import argparse
import re
import sys
from collections import defaultdict

REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\](.*?)-reference_pin \[get_pins \{([^}]+)\}\]")

HEADER = """# Hand-off constraints of quire_rlm, mode {mode}, for the routed block with propagated clocks.
# Times in ps and capacitances in fF, as in the kit's Liberty. Port budgets count from the clock arrival at the
# reference pin, one register for each clock at {corners}. The AXI4-Lite port and irq count from cfg_clk_out at
# its pin.
set_units -time ps -capacitance fF
"""


def read_arrivals(path):
    arrivals = defaultdict(dict)
    with open(path) as lines:
        for line in lines:
            clock, pin, early, late = line.rstrip("\n").split("\t")
            arrivals[clock][pin] = (float(early), float(late))
    return arrivals


def references(text):
    found = defaultdict(set)
    for match in REFERENCE.finditer(text):
        found[match.group(1)].add(match.group(3))
    for clock, pins in found.items():
        if len(pins) != 1:
            sys.exit(f"FAIL {clock} has {len(pins)} reference pins in one corner's constraints")
    return {clock: pins.pop() for clock, pins in found.items()}


def common_reference(clock, corners):
    """The pin whose early and late arrivals stay closest to those of each corner's own reference pin."""
    targets = []
    pins = None
    for name, text, arrivals in corners:
        own = references(text)[clock]
        if own not in arrivals[clock]:
            sys.exit(f"FAIL {name}: reference pin {own} of {clock} has no measured arrival")
        targets.append(arrivals[clock][own])
        pins = set(arrivals[clock]) if pins is None else pins & set(arrivals[clock])
    ranked = []
    for pin in sorted(pins):
        offsets = [arrival - target
                   for (_, _, arrivals), own in zip(corners, targets)
                   for arrival, target in zip(arrivals[clock][pin], own)]
        ranked.append((max(abs(offset) for offset in offsets), pin))
    ranked.sort(key=lambda row: row[0])
    return ranked[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "SDC", "ARRIVALS"))
    parser.add_argument("output")
    args = parser.parse_args()

    corners = []
    for name, sdc, arrivals in args.corner:
        with open(sdc) as handle:
            corners.append((name, handle.read(), read_arrivals(arrivals)))

    clocks = set(references(corners[0][1]))
    for name, text, _ in corners[1:]:
        if set(references(text)) != clocks:
            sys.exit(f"FAIL {corners[0][0]} and {name} reference different clocks")
    chosen = {clock: common_reference(clock, corners) for clock in sorted(clocks)}

    def replace(match):
        pin = chosen[match.group(1)][1]
        return f"-clock [get_clocks {{{match.group(1)}}}]{match.group(2)}-reference_pin [get_pins {{{pin}}}]"

    # Only the reference pins may differ between corners. write_sdc lists some objects in the order of their
    # addresses, so the lines are compared as sets.
    texts = [(name, REFERENCE.sub(replace, text)) for name, text, _ in corners]
    base_name, base = texts[0]
    for name, text in texts[1:]:
        differing = sorted(set(base.splitlines()) ^ set(text.splitlines()))
        if differing or len(base.splitlines()) != len(text.splitlines()):
            shown = "\n  ".join(differing[:5])
            sys.exit(f"FAIL {base_name} and {name} differ in {len(differing)} lines:\n  {shown}")

    names = " and ".join(name for name, _ in texts)
    with open(args.output, "w") as out:
        out.write(HEADER.format(mode=args.mode, corners=names))
        out.write(base)
    for clock, (worst, pin) in chosen.items():
        print(f"reference {clock}: {pin}, within {worst:.2f} ps of the early and late arrivals of each corner's own")


if __name__ == "__main__":
    main()
