#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
TIE_CELL = "sky130_fd_sc_hd__conb_1"
FLOP_CELL = re.compile(r"sky130_fd_sc_hd__s?df")
CLOCK_GATE_CELL = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg"}


def bare(token):
    return token[1:] if token.startswith("\\") else token


def nets_of(tokens):
    nets = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif tokens[position + 1:position + 2] == ["["]:
            close = tokens.index("]", position)
            nets.append(bare(token) + "".join(tokens[position + 1:close + 1]))
            position = close + 1
        else:
            nets.append(bare(token))
            position += 1
    return nets


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)

    instances = []
    assigns = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in DECLARATIONS:
            index = tokens.index(";", index) + 1
        elif token == "assign":
            end = tokens.index(";", index)
            statement = tokens[index + 1:end]
            equal = statement.index("=")
            assigns.append((nets_of(statement[:equal]), nets_of(statement[equal + 1:])))
            index = end + 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            cell, instance = token, bare(tokens[index + 1])
            end = tokens.index(";", index)
            body = tokens[index + 3:end]
            pins = {}
            position = 0
            while position < len(body):
                if body[position] == "." and body[position + 2] == "(":
                    depth, cursor = 1, position + 3
                    while depth:
                        depth += {"(": 1, ")": -1}.get(body[cursor], 0)
                        cursor += 1
                    pins[body[position + 1]] = nets_of(body[position + 3:cursor - 1])
                    position = cursor
                else:
                    position += 1
            instances.append((cell, instance, pins))
            index = end + 1
        else:
            index += 1
    return instances, assigns


def tie_loads(path):
    instances, assigns = read_netlist(path)

    # TIE NETS
    tie_nets = {}
    for cell, instance, pins in instances:
        if cell == TIE_CELL:
            for pin in ("LO", "HI"):
                for net in pins.get(pin, []):
                    tie_nets[net] = pin

    # TIED D PINS AND HOLD LOOPS
    flops = []
    hold_loops = []
    for cell, instance, pins in instances:
        if FLOP_CELL.match(cell):
            data = pins.get("D", [])
            if len(data) == 1 and data[0] in tie_nets:
                flops.append((instance, cell, data[0], tie_nets[data[0]]))
            if data and data == pins.get("Q"):
                hold_loops.append((instance, cell))

    # FLOPS FED BY A TIED FLOP
    tied_outputs = {}
    for cell, instance, pins in instances:
        if FLOP_CELL.match(cell) and pins.get("D", [None])[0] in tie_nets:
            for net in pins.get("Q", []):
                tied_outputs[net] = instance
    followers = []
    for cell, instance, pins in instances:
        data = pins.get("D", [])
        if FLOP_CELL.match(cell) and len(data) == 1 and data[0] in tied_outputs:
            followers.append((instance, cell, tied_outputs[data[0]]))

    # OTHER TIE LOADS
    other = []
    for cell, instance, pins in instances:
        if cell == TIE_CELL:
            continue
        for pin, nets in pins.items():
            if FLOP_CELL.match(cell) and pin == "D":
                continue
            for net in nets:
                if net in tie_nets:
                    other.append((cell, pin, tie_nets[net], instance))
    for targets, sources in assigns:
        for net in sources:
            if net in tie_nets:
                other.append(("assign", " ".join(targets), tie_nets[net], ""))
    return flops, other, hold_loops, followers, len(tie_nets)


def register_bit(instance):
    base = instance.split("$")[0]
    match = re.match(r"(.*?)((?:\[\d+\])*)$", base)
    return match.group(1), [int(n) for n in re.findall(r"\d+", match.group(2))]


def ranges(values):
    values = sorted(set(values))
    spans = []
    start = previous = values[0]
    for value in values[1:]:
        if value != previous + 1:
            spans.append((start, previous))
            start = value
        previous = value
    spans.append((start, previous))
    return ",".join(f"{high}:{low}" if high != low else str(low) for low, high in reversed(spans))


def bit_label(indices):
    if not indices[0]:
        return ""
    groups = collections.defaultdict(list)
    for numbers in indices:
        groups[tuple(numbers[:-1])].append(numbers[-1])
    return " ".join("".join(f"[{n}]" for n in prefix) + f"[{ranges(last)}]"
                    for prefix, last in sorted(groups.items()))


def short(cell):
    return cell.replace("sky130_fd_sc_hd__", "")


def load_power(path):
    power = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    return power


def main():
    parser = argparse.ArgumentParser(description="flip-flops whose D pin is on a tie cell, with their power")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--placed", required=True, help="placed netlist after the scan swap")
    parser.add_argument("--power", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--reference", help="earlier layout netlist to compare the tied set against")
    parser.add_argument("--detail", help="write one line per flip-flop to this TSV")
    arguments = parser.parse_args()

    synth_flops, synth_other, synth_loops, synth_followers, synth_ties = tie_loads(arguments.synth)
    placed_flops, placed_other, placed_loops, placed_followers, placed_ties = tie_loads(arguments.placed)
    power = load_power(arguments.power)

    # CROSS-CHECK
    reference_names = None
    if arguments.reference:
        reference_flops = tie_loads(arguments.reference)[0]
        reference_names = {f[0] for f in reference_flops}
        cells = collections.Counter(short(f[1]) for f in reference_flops)
        print(f"reference: {len(reference_flops)} tied D pins on {len({f[2] for f in reference_flops})} net(s), "
              + ", ".join(f"{c} {n}" for c, n in sorted(cells.items())))
    print(f"synthesized: {synth_ties} tie nets, {len(synth_flops)} tied D pins")
    for (net, pin), count in collections.Counter((f[2], f[3]) for f in synth_flops).most_common():
        print(f"  net {net} ({pin}): {count} D pins")
    cells = collections.Counter(short(f[1]) for f in placed_flops)
    print(f"placed: {placed_ties} tie nets, {len(placed_flops)} tied D pins, "
          + ", ".join(f"{c} {n}" for c, n in sorted(cells.items())))
    synth_names = {f[0] for f in synth_flops}
    placed_names = {f[0] for f in placed_flops}
    print(f"only in synthesized: {sorted(synth_names - placed_names)}")
    print(f"only in placed: {sorted(placed_names - synth_names)}")

    # PER SIGNAL
    groups = collections.defaultdict(list)
    for instance, cell, net, pin in placed_flops:
        signal, numbers = register_bit(instance)
        groups[(signal, pin)].append((instance, cell, numbers))
    print()
    print("signal\tbits\ttie\tcount\tcells\tin_reference\tno_power\tpower_uW")
    total_power = 0.0
    missing_total = 0
    detail_rows = []
    for (signal, pin), members in sorted(groups.items()):
        signal_power = 0.0
        missing = 0
        for instance, cell, numbers in members:
            entry = power.get(instance)
            if entry is None:
                missing += 1
                detail_rows.append((instance, short(cell), pin, "", ""))
            else:
                signal_power += entry[1]
                detail_rows.append((instance, short(cell), pin, short(entry[0]), f"{entry[1] * 1e6:.4f}"))
        cells = collections.Counter(short(m[1]) for m in members)
        in_reference = "" if reference_names is None else sum(m[0] in reference_names for m in members)
        print(f"{signal}\t{bit_label([m[2] for m in members])}\t{pin}\t{len(members)}\t"
              + " ".join(f"{c}x{n}" for c, n in sorted(cells.items()))
              + f"\t{in_reference}\t{missing}\t{signal_power * 1e6:.3f}")
        total_power += signal_power
        missing_total += missing
    print(f"total\t\t\t{len(placed_flops)}\t\t\t{missing_total}\t{total_power * 1e6:.3f}")
    if reference_names is not None:
        split = collections.defaultdict(float)
        for instance, _, _, _ in placed_flops:
            split[instance in reference_names] += power.get(instance, ("", 0.0))[1]
        print(f"power of those tied in the reference {split[True] * 1e6:.3f} uW, "
              f"of the others {split[False] * 1e6:.3f} uW")

    # OTHER LOADS, FOLLOWERS, HOLD LOOPS
    for label, other in (("synthesized", synth_other), ("placed", placed_other)):
        print()
        print(f"other tie loads ({label}): {len(other)}")
        for (cell, pin, tie), count in sorted(collections.Counter(o[:3] for o in other).items()):
            kind = " clock gate" if CLOCK_GATE_CELL.match(cell) else ""
            print(f"  {short(cell)} {pin} ({tie}){kind}: {count}")

    print()
    print(f"flops fed by a tied flop: synthesized {len(synth_followers)}, placed {len(placed_followers)}")
    for instance, cell, source in placed_followers:
        entry = power.get(instance)
        watts = f"{entry[1] * 1e6:.3f} uW" if entry else "no power entry"
        print(f"  {instance} {short(cell)} from {source}, {watts}")

    print()
    print(f"hold loops (D = Q): synthesized {len(synth_loops)}, placed {len(placed_loops)}")
    for instance, cell in placed_loops:
        print(f"  {instance} {short(cell)}")

    if arguments.detail:
        with open(arguments.detail, "w") as handle:
            handle.write("instance\tcell\ttie\trelease_cell\ttotal_uW\n")
            for row in detail_rows:
                handle.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
