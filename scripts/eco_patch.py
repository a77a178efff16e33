#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from scan_chains import Netlist, read_liberty

TIE_CELL = "sky130_fd_sc_hd__conb_1"


def fail(message):
    sys.exit(f"eco_patch: {message}")


def plain_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


# NETLIST
class Design:
    def __init__(self, path, cells):
        self.path = path
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.bits([("name", port)]):
                if direction == "input":
                    self.drive(self.net(bit), ("port", port, bit))
                else:
                    self.loads[self.net(bit)].append(("port", port, bit))
        # Fill and tap cells have no Liberty view and nothing but supplies.
        for name in [name for name, (cell, pins) in self.netlist.instances.items()
                     if cell not in cells and set(pins) <= {"VPWR", "VGND", "VPB", "VNB"}]:
            del self.netlist.instances[name]
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in cells:
                fail(f"{path}: no Liberty for {cell} ({name})")
            for pin, bits in pins.items():
                direction = self.direction(cell, pin)
                for index, bit in enumerate(bits):
                    if bit == "<constant>":
                        fail(f"{path}: constant on {name}/{pin}, the netlist must tie through cells")
                    pin_bit = self.pin_bit(pin, bits, index)
                    if direction == "output":
                        self.drive(self.net(bit), ("cell", name, pin_bit))
                    else:
                        self.loads[self.net(bit)].append(("cell", name, pin_bit))
        # A latch that is no clock gate (a scan lockup) counts as a register here.
        self.gates = {name for name, (cell, pins) in self.netlist.instances.items() if "GCLK" in pins}
        self.registers = {name for name, (cell, _) in self.netlist.instances.items()
                          if cells[cell]["ff"] or (cells[cell]["latch"] and name not in self.gates)}
        self.macros = {name for name, (cell, _) in self.netlist.instances.items() if cell.startswith("sky130_sram_")}

    def direction(self, cell, pin):
        pins = self.cells[cell]["pins"]
        if pin not in pins:
            fail(f"{self.path}: {cell} has no pin {pin}")
        return pins[pin][0]

    @staticmethod
    def pin_bit(pin, bits, index):
        # Buses are listed from their highest bit, as in the macros' ports.
        return pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"

    def net(self, bit):
        return self.netlist.find(bit)

    def drive(self, net, source):
        if net in self.driver:
            fail(f"{self.path}: net {net} has two drivers")
        self.driver[net] = source

    def cell_of(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin)
        if not bits:
            return None
        return self.net(bits[0])

    def is_leaf(self, source):
        if source[0] == "port":
            return True
        name = source[1]
        return name in self.registers or name in self.macros or name in self.gates

    # The clock gates on a register's clock, from the register up, and the port at the root.
    def clock_path(self, register):
        net = self.pin_net(register, "CLK")
        gates = []
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                fail(f"{self.path}: clock of {register} has no driver")
            if source[0] == "port":
                return gates, source[1]
            name = source[1]
            pins = self.netlist.instances[name][1]
            if "GCLK" in pins:
                gates.append(name)
                net = self.pin_net(name, "CLK")
            else:
                inputs = [pin for pin in pins if self.direction(self.cell_of(name), pin) == "input"]
                if len(inputs) != 1:
                    fail(f"{self.path}: {name} on the clock of {register} is neither a buffer nor a clock gate")
                net = self.pin_net(name, inputs[0])
        fail(f"{self.path}: clock of {register} passes more than 64 cells")


def read_cells(paths):
    cells = {}
    for path in paths:
        cells.update(read_liberty(path))
    return cells


# COMPARE POINTS
# Each register becomes a free input at Q and two compare points, its data and its enable (the
# product of the gates on its clock). Macros are cut the same way, and the clock gates go.
def write_cut(design, other, path, names_path, skipped):
    inputs = []
    outputs = []
    assigns = []
    names = {}

    def point(kind, key, net):
        port = plain_name(f"{kind}_{key}")
        if port in names:
            fail(f"two compare points named {port}")
        names[port] = key
        return port

    # A register that only one netlist has is a free input of both, with no compare point.
    replaced = {}
    for register in sorted(design.registers | other.registers):
        q_net = design.pin_net(register, "Q") if register in design.registers else None
        inputs.append(point("q", register, q_net))
        if q_net is not None:
            replaced[q_net] = inputs[-1]
        if register not in design.registers or register not in other.registers:
            continue
        port = point("d", register, None)
        outputs.append(port)
        assigns.append((port, design.pin_net(register, "D")))
        gates, _ = design.clock_path(register)
        port = point("e", register, None)
        outputs.append(port)
        assigns.append((port, " & ".join(design.pin_net(gate, "GATE") for gate in gates) or "1'b1"))
    for macro in sorted(design.macros):
        cell, pins = design.netlist.instances[macro]
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                key = f"{macro}/{design.pin_bit(pin, bits, index)}"
                if design.direction(cell, pin) == "output":
                    port = point("m", key, None)
                    inputs.append(port)
                    replaced[design.net(bit)] = port
                else:
                    port = point("i", key, None)
                    outputs.append(port)
                    assigns.append((port, design.net(bit)))
    for port, direction in design.netlist.ports.items():
        for bit in design.netlist.bits([("name", port)]):
            key = plain_name(f"p_{bit}")
            names[key] = bit
            if direction == "input":
                inputs.append(key)
                replaced[design.net(bit)] = key
            else:
                outputs.append(key)
                assigns.append((key, design.net(bit)))

    def text(net):
        if net is None:
            return "1'b0"
        if net in ("1'b1", "1'b0"):
            return net
        if " & " in net:
            return " & ".join(text(part) for part in net.split(" & "))
        net = replaced.get(net, net)
        return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) else f"\\{net} "

    # Points already known to differ are left out, so that the checker decides the others.
    outputs = [port for port in outputs if port not in skipped]
    assigns = [(port, net) for port, net in assigns if port not in skipped]
    with open(path, "w") as out:
        out.write(f"module spe_cut({', '.join(inputs + outputs)});\n")
        for port in inputs:
            out.write(f"  input {port};\n")
        for port in outputs:
            out.write(f"  output {port};\n")
        wires = set(design.driver) | set(design.loads)
        for net in sorted(wires):
            if net not in replaced and design.driver.get(net, ("",))[0] != "port":
                out.write(f"  wire {text(net)};\n")
        for name, (cell, pins) in sorted(design.netlist.instances.items()):
            if name in design.registers or name in design.gates or name in design.macros:
                continue
            connections = []
            for pin, bits in pins.items():
                nets = [text(design.net(bit)) for bit in bits]
                connections.append(f".{pin}({nets[0] if len(nets) == 1 else '{' + ', '.join(nets) + '}'})")
            out.write(f"  {cell} {text(name)} ({', '.join(connections)});\n")
        for port, net in assigns:
            out.write(f"  assign {port} = {text(net)};\n")
        out.write("endmodule\n")
    with open(names_path, "w") as out:
        for port, key in sorted(names.items()):
            out.write(f"{port}\t{key}\n")


# PATCH
def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\";]", text) else text


def odb_name(name):
    # The database keeps the brackets of a flattened name escaped.
    return re.sub(r"([\[\]])", r"\\\1", name)


class Patch:
    def __init__(self, release, patched):
        self.release = release
        self.patched = patched
        self.copied = {}
        self.nets = {}
        self.leaves = {}
        self.ties = []
        self.count = 0

    def patch_net(self, net):
        if net not in self.nets:
            self.nets[net] = f"admission_net_{len(self.nets)}"
            source = self.patched.driver.get(net)
            if source is None:
                fail(f"net {net} of the patched netlist has no driver")
            if source[0] == "port":
                self.leaves[self.nets[net]] = ("port", source[1] if source[1] == source[2] else source[2])
            elif source[1] in self.new_registers:
                pass
            elif source[1] in self.patched.registers:
                if source[1] not in self.release.registers:
                    fail(f"{source[1]} is in neither netlist")
                self.leaves[self.nets[net]] = ("register", source[1], source[2])
            elif source[1] in self.patched.macros:
                self.leaves[self.nets[net]] = ("macro", source[1], source[2])
            elif source[1] in self.patched.gates:
                fail(f"the gated clock of {source[1]} reaches data logic")
            elif self.patched.cell_of(source[1]) == TIE_CELL:
                fail(f"net {net} is a constant: its loads take a tie cell each (sink_net), not a shared net")
            else:
                self.copy(source[1])
        return self.nets[net]

    # The net for one input pin: a constant gets a tie cell of its own, as in the release, so that each
    # constant input has a tie beside it; any other net is the copy of the patched net.
    def sink_net(self, net):
        source = self.patched.driver.get(net)
        if source and source[0] == "cell" and self.patched.cell_of(source[1]) == TIE_CELL:
            tie_net = f"admission_tie_net_{len(self.ties)}"
            self.ties.append((f"admission_tie_{len(self.ties)}", source[2], tie_net))
            return tie_net
        return self.patch_net(net)

    # Cells of the cone are copied once; a tie cell is copied for every input that it feeds.
    def copy(self, name):
        if name in self.copied:
            return
        cell, pins = self.patched.netlist.instances[name]
        self.copied[name] = None
        connections = []
        for pin, bits in pins.items():
            connections += [pin, self.sink_net(self.patched.net(bits[0]))]
        self.count += 1
        self.copied[name] = (f"admission_cell_{self.count}", cell, connections)


def plan(args):
    cells = read_cells(args.liberty)
    release = Design(args.release, cells)
    patched = Design(args.patched, cells)
    if release.netlist.ports != patched.netlist.ports:
        fail("the ports of the two netlists differ")
    if release.macros != patched.macros:
        fail("the macros of the two netlists differ")

    names = {}
    with open(args.names) as points:
        for line in points:
            port, key = line.rstrip("\n").split("\t")
            names[port] = key
    differing = []
    with open(args.differences) as points:
        for line in points:
            line = line.strip()
            if line:
                if line not in names:
                    fail(f"compare point {line} is not in {args.names}")
                differing.append(line)

    new_registers = sorted(patched.registers - release.registers)
    removed_registers = sorted(release.registers - patched.registers)
    common = patched.registers & release.registers
    data_changed = sorted(names[port] for port in differing if port.startswith("d_"))
    enable_changed = sorted(names[port] for port in differing if port.startswith("e_"))
    macro_changed = sorted(names[port] for port in differing if port.startswith("i_"))
    output_changed = sorted(names[port] for port in differing if port.startswith("p_"))
    for register in data_changed + enable_changed:
        if register not in common:
            fail(f"compare point of {register}, which is not in both netlists")
    for register in sorted(common):
        if release.cell_of(register) != patched.cell_of(register):
            # A new size alone is no change of function.
            pass
        if release.clock_path(register)[1] != patched.clock_path(register)[1]:
            fail(f"{register} changed its clock")

    patch = Patch(release, patched)
    patch.new_registers = set(new_registers)

    # Gates whose registers are all new or have a new enable are made anew; the others are kept.
    moved = set(new_registers) | set(enable_changed)
    new_gates = {}
    for register in sorted(moved):
        gates, root = patched.clock_path(register)
        if not gates:
            if register in enable_changed:
                fail(f"{register} lost its clock gate, which the stage does not handle")
            continue
        gate = gates[0]
        members = [load[1] for load in patched.loads[patched.pin_net(gate, "GCLK")] if load[0] == "cell"]
        if all(member in moved for member in members):
            new_gates[gate] = (members, gates[1:], root)
        elif register in enable_changed:
            fail(f"{register} has a new enable on gate {gate}, which it shares with unchanged registers")

    # Where the new flops and gates take their clocks: the clock net of the nearest existing register
    # (level 0), or of the gate above it (level 1), among registers with the same clock in the patched
    # netlist.
    def twins(path, behind_gate):
        gates, root = path
        found = []
        for register in sorted(common):
            other_gates, other_root = patched.clock_path(register)
            if other_root != root:
                continue
            if behind_gate and other_gates[1:] == gates and other_gates and other_gates[0] not in new_gates \
                    and "u_clock_gate" not in other_gates[0]:
                found.append(register)
            elif not behind_gate and other_gates == gates:
                found.append(register)
        if not found:
            fail(f"no existing register shares the clock {gates} {root}")
        return found

    gate_net = {gate: f"admission_clock_{index}" for index, gate in enumerate(sorted(new_gates))}
    register_lines = []
    for register in new_registers:
        cell = patched.cell_of(register)
        found = re.match(r"sky130_fd_sc_hd__dfxtp_(\d+)$", cell)
        if not found:
            fail(f"new register {register} is a {cell}, not a plain flop")
        q_name = f"admission_q_{len(register_lines)}"
        q_net = patched.pin_net(register, "Q")
        if q_net is not None:
            patch.nets[q_net] = q_name
        gates, root = patched.clock_path(register)
        if gates and gates[0] in new_gates:
            clock = ("net", gate_net[gates[0]])
        elif gates:
            existing = [load[1] for load in patched.loads[patched.pin_net(gates[0], "GCLK")]
                        if load[0] == "cell" and load[1] in common]
            clock = ("twins", existing)
        else:
            clock = ("twins", twins((gates, root), False))
        register_lines.append([register, f"sky130_fd_sc_hd__sdfxtp_{found.group(1)}", None, q_name, clock])

    gate_lines = []
    for index, (gate, (members, upper, root)) in enumerate(sorted(new_gates.items())):
        gate_lines.append((gate, f"admission_gate_{index}", patch.sink_net(patched.pin_net(gate, "GATE")),
                           gate_net[gate], twins((upper, root), True)))
    for line in register_lines:
        line[2] = patch.sink_net(patched.pin_net(line[0], "D"))

    sinks = []
    for register in data_changed:
        sinks.append(("register", register, "D", patch.sink_net(patched.pin_net(register, "D"))))
    for key in macro_changed:
        macro, pin = key.split("/", 1)
        cell, pins = patched.netlist.instances[macro]
        base = pin.split("[")[0]
        bits = pins[base]
        index = 0 if "[" not in pin else len(bits) - 1 - int(pin.split("[")[1].rstrip("]"))
        sinks.append(("macro", macro, pin, patch.sink_net(patched.net(bits[index]))))
    for bit in output_changed:
        sinks.append(("output", bit, "", patch.sink_net(patched.net(bit))))
    for register in enable_changed:
        gates, _ = patched.clock_path(register)
        sinks.append(("clock", register, "CLK", gate_net[gates[0]]))

    with open(args.out, "w") as out:
        out.write(f"set eco_release_registers {len(release.registers)}\n")
        out.write(f"set eco_patched_registers {len(patched.registers)}\n")
        out.write("set eco_cells {\n")
        for name, cell, connections in patch.copied.values():
            out.write(f"  {{{name} {cell} {{{' '.join(tcl_word(word) for word in connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_ties {\n")
        for name, pin, net in patch.ties:
            out.write(f"  {{{name} {pin} {net}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(patch.leaves.items()):
            if leaf[0] == "port":
                out.write(f"  {net} {{port {tcl_word(leaf[1])}}}\n")

            else:
                out.write(f"  {net} {{{leaf[0]} {tcl_word(odb_name(leaf[1]))} {tcl_word(leaf[2])}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register, master, d_net, q_net, clock in register_lines:
            if clock[0] == "net":
                clock_word = f"{{net {clock[1]}}}"
            else:
                clock_word = "{twins {" + " ".join(tcl_word(odb_name(name)) for name in clock[1]) + "}}"
            out.write(f"  {{{tcl_word(odb_name(register))} {master} {d_net} {q_net} {clock_word}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate, name, enable, clock, found in gate_lines:
            out.write(f"  {{{name} {enable} {clock} {{" + " ".join(tcl_word(odb_name(register)) for register in found)
                      + f"}} {tcl_word(gate)}}}\n")
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for kind, name, pin, net in sinks:
            out.write(f"  {{{kind} {tcl_word(odb_name(name) if kind != 'output' else name)} {tcl_word(pin) or '{}'} {net}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for register in removed_registers:
            out.write(f"  {tcl_word(odb_name(register))}\n")
        out.write("}\n")

    kinds = defaultdict(int)
    for _, cell, _ in patch.copied.values():
        kinds[cell.replace("sky130_fd_sc_hd__", "")] += 1
    summary = [
        f"registers: {len(common)} in both netlists, {len(new_registers)} new, {len(removed_registers)} removed",
        f"changed: {len(data_changed)} registers by data, {len(enable_changed)} by enable, "
        f"{len(macro_changed)} macro inputs, {len(output_changed)} outputs",
        f"patch: {len(patch.copied)} cells, {len(patch.ties)} ties, {len(new_gates)} new clock gates, "
        f"{len(patch.leaves)} leaves on existing nets",
        "cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
    ]
    with open(args.changed, "w") as out:
        for line in summary:
            out.write(f"# {line}\n")
        for register in new_registers:
            out.write(f"new\t{register}\n")
        for register in removed_registers:
            out.write(f"removed\t{register}\n")
        for register in data_changed:
            out.write(f"data\t{register}\n")
        for register in enable_changed:
            out.write(f"enable\t{register}\n")
        for key in macro_changed:
            out.write(f"macro\t{key}\n")
        for bit in output_changed:
            out.write(f"output\t{bit}\n")
        for gate, name, _, _, _ in gate_lines:
            out.write(f"gate\t{gate}\t{name}\n")
    for line in summary:
        print(f"eco_patch: {line}")


# FROZEN EXCEPTIONS
# The sign-off's [frozen] table lets the stage add flops and gates to the clock tree and remove the
# swept cells from the placement. The list follows every change of the patch, so it is written from
# the stage's log, and the check must then find exactly these changes.
def frozen(args):
    with open(args.log) as log_file:
        log = log_file.read()
    summary = re.search(r"^admission: \d+ cone cells, \d+ ties, (\d+) flops and (\d+) clock gates added", log, re.M)
    swept_count = re.search(r"^admission: (\d+) cells swept$", log, re.M)
    if not summary or not swept_count or not re.search(r"^admission: \d+ cells added, ", log, re.M):
        fail(f"{args.log} is not the log of a finished stage")
    flops = re.findall(r"^admission: (\S+) into chain \d+ after ", log, re.M)
    gates = re.findall(r"^admission: (\S+) \(sdlclkp_\d+\) drives ", log, re.M)
    leaves = re.findall(r"^admission: (\S+) leaf for \d+ flops on ", log, re.M)
    feeds = re.findall(r"^admission: (\S+) feeds \S+ from ", log, re.M)
    removed = re.findall(r"^admission: removed register (\S+)$", log, re.M)
    swept = re.findall(r"^admission: swept (\S+) \(", log, re.M)
    if len(flops) != int(summary.group(1)):
        fail(f"{len(flops)} flops on chains in the log, {summary.group(1)} added")
    if len(gates) < int(summary.group(2)):
        fail(f"{len(gates)} sized gates in the log, {summary.group(2)} added")
    if len(swept) != int(swept_count.group(1)):
        fail(f"{len(swept)} swept cells listed in the log, {swept_count.group(1)} counted")

    def names(items):
        return [name.replace("\\", "") for name in items]

    def block(comment, items, per_line):
        lines = [f"  # {comment}"]
        words = [f'"{name}"' for name in items]
        for start in range(0, len(words), per_line):
            lines.append("  " + ", ".join(words[start:start + per_line]) + ",")
        return lines

    lines = ["except = ["]
    lines += block("flip-flops that the ECO adds, their clock gates and gate copies, the buffers that feed the gates, "
                   "and their new leaf buffers", names(flops) + sorted(set(gates)) + feeds + leaves, 3)
    if removed:
        lines += block("registers that the ECO removes", names(removed), 3)
    lines += block("logic of the old next-state functions, swept once the changed registers left it", names(swept), 6)
    lines.append("]")

    with open(args.config) as config_file:
        text = config_file.read()
    table = text.find("\n[frozen]\n")
    found = re.compile(r"^except = \[\n.*?^\]\n", re.M | re.S).search(text, table)
    if table < 0 or not found:
        fail(f"no except list under [frozen] in {args.config}")
    text = text[:found.start()] + "\n".join(lines) + "\n" + text[found.end():]
    with open(args.config, "w") as config_file:
        config_file.write(text)
    print(f"eco_patch: {args.config}: {len(flops)} flops, {len(set(gates))} gates, {len(leaves)} leaf buffers, "
          f"{len(removed)} removed registers "
          f"and {len(swept)} swept cells excepted")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut", help="both netlists with every register and macro cut into compare points")
    cut.add_argument("--release", required=True)
    cut.add_argument("--patched", required=True)
    cut.add_argument("--liberty", action="append", required=True)
    cut.add_argument("--out", nargs=2, required=True, help="files for the two cut netlists")
    cut.add_argument("--names", required=True, help="file for the compare points and what each stands for")
    cut.add_argument("--skip", help="compare points to leave out, one a line")
    patch = commands.add_parser("plan", help="the cones of the changed registers as a patch for the layout")
    patch.add_argument("--release", required=True)
    patch.add_argument("--patched", required=True)
    patch.add_argument("--liberty", action="append", required=True)
    patch.add_argument("--names", required=True)
    patch.add_argument("--differences", required=True, help="compare points that differ, one a line")
    patch.add_argument("--out", required=True, help="Tcl file of the patch")
    patch.add_argument("--changed", required=True, help="list of what changed")
    exceptions = commands.add_parser("frozen", help="the except list of [frozen] from the stage's log")
    exceptions.add_argument("--log", required=True, help="log of the layout stage")
    exceptions.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    args = parser.parse_args()
    if args.command == "frozen":
        frozen(args)
    elif args.command == "cut":
        cells = read_cells(args.liberty)
        release = Design(args.release, cells)
        patched = Design(args.patched, cells)
        skipped = set()
        if args.skip:
            with open(args.skip) as points:
                skipped = {line.strip() for line in points if line.strip()}
        write_cut(release, patched, args.out[0], args.names, skipped)
        write_cut(patched, release, args.out[1], args.names, skipped)
    else:
        plan(args)


if __name__ == "__main__":
    main()
