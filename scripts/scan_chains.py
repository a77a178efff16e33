#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def fail(message):
    sys.exit(f"scan_chains: {message}")


# LIBERTY
def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    with open(path) as liberty:
        for line in liberty:
            line = line.strip()
            group = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', line)
            if group:
                kind = group.group(1)
                name = group.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = name
                    cells[cell] = {"pins": {}, "latch": False, "ff": False}
                elif kind in ("pin", "bus") and cell and len(stack) == 3:
                    pin = name
                    cells[cell]["pins"][pin] = ["", ""]
                elif kind in ("latch", "ff") and cell and len(stack) == 3:
                    cells[cell][kind] = True
                if line.endswith("}"):
                    stack.pop()
                continue
            if line.startswith("}"):
                if stack:
                    closed = stack.pop()
                    if closed == "cell":
                        cell = None
                    elif closed in ("pin", "bus"):
                        pin = None
                continue
            attribute = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and cell and pin and len(stack) == 3:
                index = 0 if attribute.group(1) == "direction" else 1
                cells[cell]["pins"][pin][index] = attribute.group(2).strip()
    if not cells:
        fail(f"no cells in {path}")
    return cells


def pass_through(cell):
    # (input, output, inverting) of a buffer or inverter
    inputs = [name for name, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in cell["pins"].items() if direction == "output"]
    if cell["latch"] or cell["ff"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    name, function = outputs[0]
    function = function.replace(" ", "").strip("()")
    if function == inputs[0]:
        return inputs[0], name, False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
        return inputs[0], name, True
    return None


# NETLIST
def tokens(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for found in TOKEN.finditer(text + " "):
        escaped, name, number, symbol = found.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


def statements(path):
    statement = []
    for token in tokens(path):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != [("name", "endmodule")]:
        fail(f"statement without an end: {' '.join(value for _, value in statement[:8])}")


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.module = None
        for statement in statements(path):
            if statement and statement[0] == ("name", "endmodule"):
                statement = statement[1:]
            if not statement:
                continue
            keyword = statement[0][1]
            if keyword == "module":
                if self.module:
                    fail("more than one module in the netlist")
                self.module = statement[1][1]
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, statement[1:])
            elif keyword == "assign":
                self.assign(statement[1:])
            elif statement[0][0] == "name" and len(statement) > 2 and statement[1][0] == "name" \
                    and statement[2] == ("symbol", "("):
                self.instance(statement)
            else:
                fail(f"statement not understood: {' '.join(value for _, value in statement[:8])}")
        if not self.module:
            fail("no module in the netlist")

    def declare(self, keyword, rest):
        bits = None
        if rest and rest[0] == ("symbol", "["):
            high, low = int(rest[1][1]), int(rest[3][1])
            bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            rest = rest[5:]
        for kind, name in rest:
            if kind == "name":
                self.ranges[name] = bits
                if keyword != "wire":
                    self.ports[name] = keyword

    def bits(self, items):
        if not items:
            return []
        if items[0] == ("symbol", "{"):
            result = []
            depth = 0
            part = []
            for item in items[1:-1]:
                if item == ("symbol", "{"):
                    depth += 1
                elif item == ("symbol", "}"):
                    depth -= 1
                if item == ("symbol", ",") and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(item)
            return result + self.bits(part)
        kind, value = items[0]
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return ["<constant>"] * width
        if len(items) == 1:
            bits = self.ranges.get(value)
            return [value] if bits is None else [f"{value}[{bit}]" for bit in bits]
        if items[1] == ("symbol", "[") and len(items) == 4:
            return [f"{value}[{items[2][1]}]"]
        if items[1] == ("symbol", "[") and len(items) == 6 and items[3] == ("symbol", ":"):
            high, low = int(items[2][1]), int(items[4][1])
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        fail(f"expression not understood: {' '.join(value for _, value in items)}")

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def assign(self, rest):
        split = rest.index(("symbol", "="))
        left, right = self.bits(rest[:split]), self.bits(rest[split + 1:])
        if len(left) != len(right):
            fail(f"assign of unlike widths: {' '.join(value for _, value in rest)}")
        for target, source in zip(left, right):
            if source != "<constant>":
                self.alias[self.find(target)] = self.find(source)

    def instance(self, statement):
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        items = statement[3:-1]
        index = 0
        while index < len(items):
            if items[index] != ("symbol", "."):
                fail(f"instance {name}: pins not connected by name")
            pin = items[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                if items[end] == ("symbol", "("):
                    depth += 1
                elif items[end] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(items[index + 3:end])
            index = end + 1
            if index < len(items) and items[index] == ("symbol", ","):
                index += 1
        self.instances[name] = (cell, pins)


# CLOCKS
def clock_tracer(netlist, cells, closed_gates):
    # The clock port behind a net, through clock gates, buffers and inverters, or None.
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if library is None:
            continue
        for pin, nets in pins.items():
            if library["pins"].get(pin, ("", ""))[0] == "output" and len(nets) == 1:
                drivers[netlist.find(nets[0])] = name
    inputs = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits([("name", port)]):
                inputs[netlist.find(bit)] = bit
    known = {}
    scan_enable = netlist.find("scan_en")

    def from_scan_enable(net):
        # scan_en itself, or behind buffers and an even count of inverters
        inverted = False
        for _ in range(64):
            net = netlist.find(net)
            if net == scan_enable:
                return not inverted
            if net not in drivers:
                return False
            cell, pins = netlist.instances[drivers[net]]
            through = pass_through(cells[cell])
            if not through or len(pins.get(through[0], [])) != 1:
                return False
            inverted ^= through[2]
            net = pins[through[0]][0]
        return False

    def root(net):
        path = []
        result = None
        for _ in range(64):
            net = netlist.find(net)
            if net in known:
                result = known[net]
                break
            path.append(net)
            if net in inputs:
                result = inputs[net]
                break
            if net not in drivers:
                break
            cell, pins = netlist.instances[drivers[net]]
            through = pass_through(cells[cell])
            # A clock gate passes the clock in shift only with its test enable on scan_en.
            if "SCE" in pins and (len(pins["SCE"]) != 1 or not from_scan_enable(pins["SCE"][0])):
                closed_gates.add(drivers[net])
            if len(pins.get("CLK", [])) == 1:
                net = pins["CLK"][0]
            elif through and len(pins.get(through[0], [])) == 1:
                net = pins[through[0]][0]
            else:
                break
        for seen in path:
            known[seen] = result
        return result

    return root


# TRACING
def trace(netlist, cells, scan_pin, chain_count):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        library = cells.get(cell)
        if library is None:
            continue
        for pin, nets in pins.items():
            if library["pins"].get(pin, ("", ""))[0] == "input" and len(nets) == 1:
                loads.setdefault(netlist.find(nets[0]), []).append((name, pin))
    closed_gates = set()
    clock_of = clock_tracer(netlist, cells, closed_gates)

    def clock_pin(instance, pin):
        nets = netlist.instances[instance][1].get(pin, [])
        return clock_of(nets[0]) if len(nets) == 1 else None

    port_of = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist.bits([("name", port)]):
                port_of.setdefault(netlist.find(bit), []).append(bit)

    def output_net(instance, pin):
        nets = netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            fail(f"{instance} has no net on {pin}")
        return netlist.find(nets[0])

    def next_elements(net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in loads.get(net, []):
                cell = cells[netlist.instances[instance][0]]
                through = pass_through(cell)
                if pin == scan_pin and cell["ff"]:
                    found.append(("flop", instance, inverted))
                elif cell["latch"] and pin == "D":
                    found.append(("latch", instance, inverted))
                elif through and pin == through[0]:
                    # Dummy loads that the router adds have their output open.
                    outputs = netlist.instances[instance][1].get(through[1], [])
                    if outputs:
                        pending.append((output_net(instance, through[1]), inverted ^ through[2]))
        return found

    scan_flops = {name for name, (cell, pins) in netlist.instances.items()
                  if cell in cells and cells[cell]["ff"] and scan_pin in pins}
    chains = []
    on_chain = {}
    faults = []

    # Macros are not in the cell library; anything else that is missing could hide part of a chain.
    unknown = {cell for cell, pins in netlist.instances.values() if cell not in cells and scan_pin in pins}
    if unknown:
        faults.append(f"cells with a {scan_pin} pin that the library lacks: {', '.join(sorted(unknown))}")
    # A chain may pass between the clock trees once, through exactly one lockup latch on the clock of
    # the flop before it.
    for k in range(chain_count):
        net = netlist.find(f"scan_in[{k}]")
        inverted = False
        order = []
        lockups = 0
        crossings = 0
        clock = None
        latches = []
        while True:
            found = next_elements(net, inverted)
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{k}]"
                faults.append(f"chain {k} has {len(found)} successors after {where}")
                break
            kind, name, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{k}]":
                    faults.append(f"chain {k} ends at {name}")
                if latches:
                    faults.append(f"chain {k} ends on the lockup latch {latches[-1]}")
                break
            if kind == "flop":
                if name in on_chain:
                    faults.append(f"{name} is on chain {on_chain[name]} and chain {k}")
                    break
                on_chain[name] = k
                flop_clock = clock_pin(name, "CLK")
                if flop_clock is None:
                    faults.append(f"no clock port found for {name}")
                crossing = clock is not None and flop_clock != clock
                if crossing:
                    crossings += 1
                if len(latches) != int(crossing):
                    faults.append(f"chain {k} has {len(latches)} lockup latches before {name}, "
                                  f"from {clock} to {flop_clock}")
                clock = flop_clock
                latches = []
                order.append(name)
                net = output_net(name, "Q")
            else:
                latch_clock = clock_pin(name, "GATE_N")
                if clock is None or latch_clock != clock:
                    faults.append(f"lockup latch {name} is clocked by {latch_clock}, not by the flop before it")
                latches.append(name)
                lockups += 1
                net = output_net(name, "Q")
        if crossings > 1:
            faults.append(f"chain {k} passes between the clock trees {crossings} times")
        chains.append({"length": len(order), "lockups": lockups, "crossings": crossings, "inverted": inverted,
                       "order": order})
    if closed_gates:
        faults.append(f"{len(closed_gates)} clock gates on the clock of scan flops have their test enable off "
                      f"scan_en, such as {sorted(closed_gates)[0]}")
    missing = scan_flops - set(on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return chains, len(scan_flops), faults


def compare_report(path, chains, flop_count, faults):
    try:
        with open(path) as log:
            text = log.readlines()
    except OSError as error:
        faults.append(f"no stitch report: {error}")
        return
    summaries = [index for index, line in enumerate(text) if re.match(r"scan: \d+ flops in \d+ chains", line)]
    lines = [text[index] for index in summaries]
    chain_lines = []
    if summaries:
        index = summaries[-1] - 1
        while index >= 0 and text[index].startswith("scan: chain "):
            chain_lines.insert(0, text[index])
            index -= 1
    if not lines:
        faults.append(f"no chain summary in {path}")
        return
    found = re.match(r"scan: (\d+) flops in (\d+) chains of (\d+) to (\d+), (\d+) lockup latches", lines[-1])
    if not found:
        faults.append(f"chain summary not understood: {lines[-1].strip()}")
        return
    total, count, shortest, longest, lockups = map(int, found.groups())
    lengths = [chain["length"] for chain in chains]
    traced = (flop_count, len(chains), min(lengths), max(lengths), sum(chain["lockups"] for chain in chains))
    if traced != (total, count, shortest, longest, lockups):
        faults.append(f"the stitch report gives {lines[-1].strip()}, the netlist {traced[0]} flops in "
                      f"{traced[1]} chains of {traced[2]} to {traced[3]}, {traced[4]} lockup latches")

    # The lines of each chain come just before the summary of their stitch.
    reported = {}
    for line in chain_lines:
        found = re.match(r"scan: chain (\d+): (\d+) flops \([^)]*\), crossings (\d+), lockup latches (\d+)", line)
        if not found:
            faults.append(f"chain line not understood: {line.strip()}")
            continue
        k, length, crossings, lockups = map(int, found.groups())
        reported[k] = (length, crossings, lockups)
    for k, chain in enumerate(chains):
        traced = (chain["length"], chain["crossings"], chain["lockups"])
        if k not in reported:
            faults.append(f"no line for chain {k} in {path}")
        elif reported[k] != traced:
            faults.append(f"the stitch report gives chain {k} {reported[k][0]} flops, {reported[k][1]} crossings and "
                          f"{reported[k][2]} lockup latches, the netlist {traced[0]}, {traced[1]} and {traced[2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-pin", default="SCD")
    parser.add_argument("--report", help="log of the stitch step, whose summary line must agree")
    parser.add_argument("--plusargs", required=True, help="file for the lengths, as simulator plusargs")
    parser.add_argument("--order", help="file for the flops of each chain, scan input first")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    chains, flop_count, faults = trace(netlist, cells, args.scan_pin, args.chains)
    if args.report:
        compare_report(args.report, chains, flop_count, faults)

    for k, chain in enumerate(chains):
        print(f"chain {k}: {chain['length']} flops, {chain['crossings']} crossings, {chain['lockups']} lockup latches"
              f"{', inverting' if chain['inverted'] else ''}")
    print(f"scan_chains: {flop_count} scan flops, {sum(chain['length'] for chain in chains)} on chains")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    if flop_count == 0:
        fail("no scan flops in the netlist")

    with open(args.plusargs, "w") as plusargs:
        for k, chain in enumerate(chains):
            plusargs.write(f"+scan_length{k}={chain['length']}\n+scan_invert{k}={int(chain['inverted'])}\n")
    if args.order:
        with open(args.order, "w") as order:
            for k, chain in enumerate(chains):
                order.writelines(f"{k} {position} {name}\n" for position, name in enumerate(chain["order"]))


if __name__ == "__main__":
    main()
