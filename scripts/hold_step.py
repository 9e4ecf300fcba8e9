#!/usr/bin/env python3
"""Hold step by endpoint class between two tables of one layout.

Usage: hold_step.py BEFORE AFTER [--near PS] [--out FILE]

BEFORE and AFTER are tables of scripts/hold_endpoints.tcl for the same mode and corner, such as the global-route
estimate and the extracted layout. For every endpoint in both, the step is AFTER's slack minus BEFORE's. The summary gives, per class, the
endpoints that BEFORE put within --near ps (20) of its worst, the worst step among them, its 5th percentile and
median, and the mean parts of the step. Endpoints that AFTER lists and BEFORE does not were above BEFORE's slack
limit; they are counted apart, with their worst AFTER slack.
"""

import argparse
import statistics
import sys

CLASSES = ("hclk_entry", "port", "sram", "scan", "crossing", "data")


def read_table(path):
    rows = {}
    header = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                header.append(line[1:].strip())
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in CLASSES:
                sys.exit(f"hold_step: FAIL, {path} line {number} is not a row of hold_endpoints.tcl")
            try:
                slack, arrival, capture = (float(value) for value in fields[2:5])
            except ValueError:
                sys.exit(f"hold_step: FAIL, {path} line {number} has a figure that is not a number")
            rows[fields[1]] = (fields[0], slack, arrival, capture)
    if not rows:
        sys.exit(f"hold_step: FAIL, {path} holds no endpoint")
    return header, rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--near", type=float, default=20.0)
    parser.add_argument("--out")
    args = parser.parse_args()
    before_header, before = read_table(args.before)
    after_header, after = read_table(args.after)
    lines = [f"before: {before_header[0]}", f"after:  {after_header[0]}"]
    worst_before = min(row[1] for row in before.values())
    bound = worst_before + args.near
    lines.append(f"endpoints compared: the before table's within {args.near:.0f} ps of its worst "
                 f"({worst_before:.1f} ps), so up to {bound:.1f} ps")
    lines.append(f"{'class':<9}{'count':>7}{'worst step':>12}{'5th pct':>9}{'median':>8}"
                 f"{'data':>8}{'capture':>9}{'worst after':>13}  worst endpoint")
    for cls in CLASSES:
        steps = []
        for name, (row_class, slack, arrival, capture) in before.items():
            if row_class != cls or slack > bound or name not in after:
                continue
            later = after[name]
            steps.append((later[1] - slack, later[2] - arrival, later[3] - capture, later[1], name))
        if not steps:
            lines.append(f"{cls:<9}{0:>7}")
            continue
        worst = min(steps)
        values = [step[0] for step in steps]
        lines.append(f"{cls:<9}{len(steps):>7}{worst[0]:>12.1f}{percentile(values, 0.05):>9.1f}"
                     f"{statistics.median(values):>8.1f}{statistics.mean(s[1] for s in steps):>8.1f}"
                     f"{statistics.mean(s[2] for s in steps):>9.1f}{min(s[3] for s in steps):>13.1f}  {worst[4]}")
    missing = [name for name in before if name not in after]
    new = [(row[1], name, row[0]) for name, row in after.items() if name not in before]
    lines.append(f"in before only (above the after table's limit): {len(missing)}")
    if new:
        worst_new = min(new)
        lines.append(f"in after only (above the before table's limit): {len(new)}, worst {worst_new[0]:.1f} ps "
                     f"({worst_new[2]}, {worst_new[1]})")
    else:
        lines.append("in after only (above the before table's limit): 0")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write("# Written by scripts/hold_step.py\n" + text)


if __name__ == "__main__":
    main()
