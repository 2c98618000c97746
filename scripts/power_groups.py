#!/usr/bin/env python3
# ==========================================================================
# power_groups.py : a sign-off power report summed by group of instances
# ==========================================================================

# Reads power/instances.tsv of a signoff run (instance, cell, internal_w,
# switching_w, leakage_w, total_w) and prints the count and power in mW of
# each group: the own clock trunk (instances clock_trunk*, flow/
# clock_trunk.tcl), the tree builder's clock buffers (names with clkbuf or
# clkload), clock gates, flip-flops, SRAM macros and the rest. Stops on a
# missing file or column and on a line that does not parse.
#
# Usage: scripts/power_groups.py build/signoff/megrim_dbf/power/instances.tsv

import csv
import sys

COLUMNS = ["instance", "cell", "total_w"]


def group(instance, cell):
    if instance.startswith("clock_trunk"):
        return "own clock trunk"
    if "clkbuf" in instance or "clkload" in instance:
        return "tree buffers"
    if "lgcp" in cell:
        return "clock gates"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if "dfr" in cell or "dfh" in cell or "sdf" in cell:
        return "flip-flops"
    return "other"


def main(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"power_groups: {path} has no column {', '.join(missing)}")
        totals = {}
        for number, row in enumerate(reader, start=2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: {path}:{number}: cannot read total_w")
            name = group(row["instance"], row["cell"])
            count, watts = totals.get(name, (0, 0.0))
            totals[name] = (count + 1, watts + power)
    if not totals:
        sys.exit(f"power_groups: {path} lists no instance")
    whole = sum(watts for _, watts in totals.values())
    for name, (count, watts) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{name:16s} {count:8d} {watts * 1e3:8.1f} mW")
    print(f"{'total':16s} {sum(c for c, _ in totals.values()):8d} {whole * 1e3:8.1f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: power_groups.py INSTANCES_TSV")
    main(sys.argv[1])
