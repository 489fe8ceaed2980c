#!/usr/bin/env python3
"""Power of a layout by cell kind and by unit, from the sign-off power check's instance table."""

import argparse
import csv
import re
import sys
from collections import defaultdict

KINDS = ["flip-flops", "clock tree buffers and inverters", "combinational logic", "SRAMs", "hold cells",
         "clock gates"]

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dfb|dll|dlh)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
SRAM = re.compile(r"^RM_IHPSG13")
NO_POWER = re.compile(r"^sg13g2_(fill|decap|antenna)|^sg13g2_tie")


def kind_of(name, cell):
    if SRAM.match(cell):
        return "SRAMs"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "flip-flops"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith(("clkbuf", "clkload", "hclk_root", "hclk_delay")):
        return "clock tree buffers and inverters"
    return "combinational logic"


def unit_of(name):
    first = name.split(".")[0].replace("\\", "")
    return first if first.startswith("u_") else "top level"


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"power_groups: {path} has no instance table header")
        for line, row in enumerate(reader, start=2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: {path}:{line} has no number in total_w")
            rows.append((row["instance"], row["cell"], power))
    if not rows:
        sys.exit(f"power_groups: {path} holds no instance")
    return rows


def tally(rows):
    kinds = defaultdict(lambda: [0.0, 0])
    units = defaultdict(lambda: [0.0, 0, 0.0, 0])
    for name, cell, power in rows:
        if NO_POWER.match(cell) and power == 0.0:
            continue
        kind = kind_of(name, cell)
        kinds[kind][0] += power
        kinds[kind][1] += 1
        if kind in ("flip-flops", "clock gates"):
            unit = units[unit_of(name)]
            unit[0] += power
            unit[1] += 1
            if kind == "flip-flops":
                unit[2] += power
                unit[3] += 1
    return kinds, units


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="label=instances.tsv, one for each layout")
    args = parser.parse_args()

    runs = []
    for item in args.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power_groups: give label=path, not {item}")
        runs.append((label, tally(read_table(path))))

    header = ["group"] + [f"{label} mW" for label, _ in runs] + [f"{label} cells" for label, _ in runs]
    rows = []
    totals = [0.0] * len(runs)
    for kind in KINDS:
        row = [kind]
        for index, (_, (kinds, _)) in enumerate(runs):
            row.append(f"{kinds[kind][0] * 1e3:.1f}")
            totals[index] += kinds[kind][0]
        row += [f"{kinds[kind][1]:,}" for _, (kinds, _) in runs]
        rows.append(row)
    rows.append(["total"] + [f"{total * 1e3:.1f}" for total in totals] + [""] * len(runs))
    print(table(header, rows))
    print()

    names = sorted({unit for _, (_, units) in runs for unit in units})
    header = ["unit"] + [f"{label} flop mW" for label, _ in runs] + [f"{label} uW a flop" for label, _ in runs]
    rows = []
    for unit in names:
        row = [unit]
        row += [f"{units[unit][2] * 1e3:.2f}" for _, (_, units) in runs]
        row += [f"{units[unit][2] / units[unit][3] * 1e6:.2f}" if units[unit][3] else "" for _, (_, units) in runs]
        rows.append(row)
    print(table(header, rows))


if __name__ == "__main__":
    main()
