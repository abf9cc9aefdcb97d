#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

# PORT BUDGETS
# Each group of ports with its budget, as the interface specification gives it, and whether its timing
# starts (input) or ends (output) at the port.
GROUPS = [
    ("`phyN_*`", r"^phy\d+_", "input", "375 ps in"),
    ("`riC_*` inputs", r"^ri\d+_(?!ready$)", "input", "470 ps in"),
    ("`riC_ready`", r"^ri\d+_ready$", "output", "515 ps out"),
    ("`rrC_ready`", r"^rr\d+_ready$", "input", "600 ps in"),
    ("`rrC_*` outputs", r"^rr\d+_(?!ready$)", "output", "515 ps out"),
    ("`axi_*` inputs", r"^axi_", "input", "845 ps in"),
    ("`axi_*` outputs", r"^axi_", "output", "845 ps out"),
]
CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]


def read_slacks(path):
    """Endpoint slacks of one sign-off timing session: (check, slack in ns, endpoint, startpoint)."""
    if not path.is_file():
        sys.exit(f"port_table: no timing table at {path}")
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"port_table: unparsed line in {path}: {line}")
        slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not slacks:
        sys.exit(f"port_table: no slack in {path}")
    return slacks


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Worst slack at each port budget, from sign-off's timing tables.")
    parser.add_argument("signoff", help="the top's sign-off folder")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.signoff) / "timing" / arguments.mode
    tables = {corner: read_slacks(folder / corner / "sta.tsv") for corner in CORNERS}
    header = ["ports", "budget"] + [f"{check} {corner} (ps)" for corner in CORNERS for check in CHECKS]
    print("| " + " | ".join(header) + " |")
    print("|" + "---|" * len(header))
    for label, pattern, direction, budget in GROUPS:
        row = [label, budget]
        for corner in CORNERS:
            for check in CHECKS:
                worst = None
                for kind, slack, endpoint, startpoint in tables[corner]:
                    if kind != (check if direction == "input" else f"output {check}"):
                        continue
                    pin = startpoint if direction == "input" else endpoint
                    if "/" in pin or not re.search(pattern, port_name(pin)):
                        continue
                    worst = slack if worst is None else min(worst, slack)
                if worst is None:
                    sys.exit(f"port_table: no {check} path at {corner} {'from' if direction == 'input' else 'to'} {label}")
                row.append(f"{worst * 1000:+.1f}")
        print("| " + " | ".join(row) + " |")


if __name__ == "__main__":
    main()
