#!/usr/bin/env python3
"""Power by class from the sign-off's power instance table.

The classes are the clock tree cells (with the repeaters on long clock nets), the clock gates (those
of the RTL and those of synthesis), the clock balance (delay) buffers, the registers and lockup
latches, the combinational logic and the SRAMs. The SRAM row adds the fixed power per macro that the
sign-off counts beside the table (its report's macro figure less the table's own SRAM rows).
"""
import argparse
import csv
import json
import re
import sys

REGISTER = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|edf|dlx|dlr)")
GATE = re.compile(r"__s?dlclkp")


def classify(instance, cell):
    if instance.startswith("clock_pad"):
        return "delay buffers"
    if instance.startswith(("clock_trunk", "clock_tree", "clock_leaf", "clock_repeater")):
        return "tree cells"
    if GATE.search(cell):
        return "clock gates"
    if "sram" in cell:
        return "SRAMs"
    if REGISTER.search(cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder with power/instances.tsv and report.json")
    args = parser.parse_args()

    with open(f"{args.run}/report.json") as handle:
        figures = json.load(handle)["figures"]
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            print(f"power classes: the report has no {name}", file=sys.stderr)
            return 1

    totals = {}
    with open(f"{args.run}/power/instances.tsv") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in rows.fieldnames:
                print(f"power classes: the instance table has no {field} column", file=sys.stderr)
                return 1
        for row in rows:
            name = classify(row["instance"], row["cell"])
            count, watts = totals.get(name, (0, 0.0))
            if "fill" in row["cell"] or "tapvpwrvgnd" in row["cell"] or "diode" in row["cell"]:
                totals[name] = (count, watts + float(row["total_w"]))
            else:
                totals[name] = (count + 1, watts + float(row["total_w"]))

    table_sram = totals.get("SRAMs", (0, 0.0))[1] * 1e3
    count, watts = totals.get("SRAMs", (0, 0.0))
    totals["SRAMs"] = (count, figures["macro_power_mw"] / 1e3)
    fixed = figures["macro_power_mw"] - table_sram
    classes = ("tree cells", "clock gates", "delay buffers", "registers", "combinational", "SRAMs")
    total = sum(totals.get(name, (0, 0.0))[1] for name in classes) * 1e3
    if abs(total - figures["power_mw"]) > 0.05:
        print(f"power classes: the classes add up to {total:.2f} mW, the report gives {figures['power_mw']:.2f}",
              file=sys.stderr)
        return 1
    print(f"{'class':16s} {'cells':>7s} {'mW':>7s}")
    for name in classes:
        count, watts = totals.get(name, (0, 0.0))
        print(f"{name:16s} {count:7d} {watts * 1e3:7.2f}")
    print(f"{'total':16s} {'':7s} {total:7.2f}")
    print(f"(SRAMs: {table_sram:.2f} mW from the table and {fixed:.2f} mW fixed per macro)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
