#!/usr/bin/env python3
"""Reads the report of the sign-off command's rtl check run on the synthesized netlist (make rtl-synth).

Passes only when the rtl check is in the report and each of its six items (ports, outputs, registers, clocks,
resets, macros) passed. The item that the pending file adds for the final netlist's row is the only other item
allowed, whatever its status. Anything else, a missing item or an unreadable report fails.
Usage: rtl_stand_in.py REPORT_JSON
"""
import json
import sys

ITEMS = ("ports", "outputs", "registers", "clocks", "resets", "macros")


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["rtl"]
        items = check["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL rtl-synth: cannot read the rtl check from {path}: {error}")
        return 1
    failed = False
    seen = set()
    for item in items:
        name, status, text = item.get("name"), item.get("status"), item.get("text", "")
        if name in ITEMS:
            seen.add(name)
            print(f"{status.upper():5} {name}: {text}")
            if status != "pass":
                failed = True
        elif name is not None and name.startswith("pending/"):
            print(f"note  {name} ({status}): {text}")
        else:
            print(f"FAIL unexpected item {name!r} ({status}): {text}")
            failed = True
    for name in ITEMS:
        if name not in seen:
            print(f"FAIL item {name} missing from the report")
            failed = True
    print("FAIL rtl-synth" if failed else "PASS rtl-synth: the RTL against the synthesized netlist")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
