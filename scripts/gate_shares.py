#!/usr/bin/env python3
"""Clock gates by unit, and the share of clock cycles in which they are open in the workload.

Reads the routed netlist and the activity that the sign-off's power check took from the workload
run (one toggle rate a pin). A gate is open in a cycle when its output pulses, so its share of open
cycles is its output's toggle rate over that of its clock port (clk or cfg_clk). The last column is
the mean over the registers behind the gates of synthesis.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity", help="activity.tcl of the sign-off's power run")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    gates = {}
    gate_inputs = {}
    clock_loads = collections.defaultdict(list)
    upstream = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        if "__sdlclkp_" in cell:
            gates[name] = pins.get("GCLK", "")
            gate_inputs[name] = pins.get("CLK", "")
            upstream[pins.get("GCLK", "")] = pins.get("CLK", "")
        elif "CLK" in pins:
            clock_loads[pins["CLK"]].append(name)
        elif re.search(r"__(clkbuf|clkinv|buf|inv)_", cell) and "A" in pins:
            output = pins.get("X", pins.get("Y"))
            if output:
                upstream[output] = pins["A"]

    def clock_of(net):
        for _ in range(100):
            if net in ("clk", "cfg_clk"):
                return net
            if net not in upstream:
                return None
            net = upstream[net]
        return None
    if not gates:
        sys.exit("gate shares: no clock gate in the netlist")

    rates = {}
    with open(args.activity) as handle:
        for line in handle:
            found = ACTIVITY.match(line.strip())
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    for clock in ("clk", "cfg_clk"):
        if not rates.get(clock):
            sys.exit(f"gate shares: no activity for {clock}")
    unit_paths = sorted((name.split(".u_clock_gate")[0] for name in gates if ".u_clock_gate" in name), key=len, reverse=True)

    def unit_of(register):
        for path in unit_paths:
            if register.startswith(path + "."):
                return path
        return register.split(".")[0]

    units = collections.OrderedDict()
    missing = []
    for name, output in sorted(gates.items()):
        rate = rates.get(f"{name}.GCLK")
        if rate is None:
            missing.append(name)
            continue
        loads = clock_loads.get(output, [])
        clock = clock_of(gate_inputs[name])
        if clock is None:
            sys.exit(f"gate shares: no clock port found above {name}")
        clock_rate = rates[clock]
        if ".u_clock_gate" in name:
            unit = name.split(".u_clock_gate")[0]
            units.setdefault(unit, {"unit_share": None, "gates": set(), "cells": 0, "registers": 0, "weighted": 0.0})
            units[unit]["unit_share"] = rate / clock_rate
            continue
        if not loads:
            continue
        unit = unit_of(loads[0])
        entry = units.setdefault(unit, {"unit_share": None, "gates": set(), "cells": 0, "registers": 0, "weighted": 0.0})
        entry["gates"].add(re.sub(r"(_copy_\d+)+$", "", name))
        entry["cells"] += 1
        entry["registers"] += len(loads)
        entry["weighted"] += len(loads) * rate / clock_rate
    if missing:
        sys.exit(f"gate shares: no activity for {len(missing)} gates, such as {missing[0]}")

    print(f"{'unit':22s} {'unit gate open':>15s} {'gates':>6s} {'cells':>6s} {'registers':>10s} {'open, weighted':>15s}")
    for unit, entry in units.items():
        share = "-" if entry["unit_share"] is None else f"{entry['unit_share']:.3f}"
        weighted = f"{entry['weighted'] / entry['registers']:.3f}" if entry["registers"] else "-"
        print(f"{unit:22s} {share:>15s} {len(entry['gates']):6d} {entry['cells']:6d} {entry['registers']:10d} {weighted:>15s}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
