# Yosys Python script (yosys -y): the structure that the proof of general mutant 12 relies on, in the
# elaborated top spe (run.py, claim "12 structure"). Prints one line per finding and 'structure: PASS'
# only if:
# - the decimator's sample words reach nothing but the overlap buffers, part R (bits 32R to 32R+31)
#   buffer R alone, and buffer R takes its valid from bit R of the decimator's sample_valid;
# - the decimator's inputs reset, scan_en, running and closing come, through logic without registers,
#   only from registers that load on the rising edge of clk (directly or behind a clock gate on clk),
#   from constants and from the port scan_en, so that they change only with a rising edge; none of
#   these registers is the decimator's own.
#
# Environment: P_FILES (SystemVerilog files of spe), P_BAD (a wrong rule that must fail: 'parts' for
# buffer R taking part R+1 modulo 3, 'sources' for the inputs coming from no register at all).
import os
import sys
from pyosys import libyosys as ys

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(bit):
    return '%s[%d]' % (bit.wire.name.str(), bit.offset) if bit.wire is not None else 'const'


class SigMap:
    """One name for each set of bits that the module's connections join."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                self.join(name(a), name(b))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b == 'const':
                a, b = b, a
            self.parent[b] = a

    def __call__(self, signal):
        return [self.find(name(b)) for b in signal.to_sigbit_vector()]


run('read_verilog -lib tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v '
    'tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v')
run('read_slang --top spe --keep-hierarchy --single-unit --compat vcs --ignore-timing --ignore-assertions ' + os.environ['P_FILES'])
run('hierarchy -top spe')
run('proc')
run('opt_clean')
failures = []
top = design.module(ys.IdString('\\spe'))
sigmap = SigMap(top)


def bits(signal):
    return sigmap(signal)


decimator = top.cell(ys.IdString('\\u_decimator'))
data = bits(decimator.getPort(ys.IdString('\\sample_data')))
valid = bits(decimator.getPort(ys.IdString('\\sample_valid')))
readers = {}
for cell in top.cells_.values():
    if cell.name.str() == '\\u_decimator':
        continue
    for port, signal in cell.connections_.items():
        for index, bit in enumerate(bits(signal)):
            if bit in data:
                readers.setdefault((cell.name.str(), port.str()), []).append((index, data.index(bit)))
for r in range(3):
    buffer = '\\u_buffer%d' % r
    part = (r + 1) % 3 if os.environ.get('P_BAD') == 'parts' else r
    expected = [(i, 32 * part + i) for i in range(32)]
    if readers.pop((buffer, '\\sample_data'), None) != expected:
        failures.append('%s does not take part %d of the sample words as its sample_data' % (buffer[1:], part))
    cell = top.cell(ys.IdString(buffer))
    if cell is None or bits(cell.getPort(ys.IdString('\\sample_valid'))) != [valid[r]]:
        failures.append('%s does not take bit %d of sample_valid' % (buffer[1:], r))
for (cell, port), _ in sorted(readers.items()):
    failures.append('the sample words also reach %s pin %s' % (cell[1:], port[1:]))
for wire in top.wires_.values():
    if wire.port_output and any(b in data for b in bits(ys.SigSpec(wire))):
        failures.append('the sample words reach the port %s' % wire.name.str()[1:])

run('flatten')
run('opt_clean')
top = design.module(ys.IdString('\\spe'))
sigmap = SigMap(top)
clock = bits(ys.SigSpec(top.wire(ys.IdString('\\clk'))))[0]
drivers = {}
for cell in top.cells_.values():
    for port, signal in cell.connections_.items():
        if cell.output(port):
            for bit in bits(signal):
                drivers[bit] = cell
gated = set()
for cell in top.cells_.values():
    if cell.type.str() == '\\sky130_fd_sc_hd__sdlclkp_1':
        if bits(cell.getPort(ys.IdString('\\CLK'))) == [clock]:
            gated.update(bits(cell.getPort(ys.IdString('\\GCLK'))))
ports = {b: w.name.str()[1:] for w in top.wires_.values() if w.port_input for b in bits(ys.SigSpec(w))}
bad_rule = os.environ.get('P_BAD') == 'sources'
registers = 0
for pin in ('reset', 'scan_en', 'running', 'closing'):
    wire = top.wire(ys.IdString('\\u_decimator.%s' % pin))
    if wire is None:
        failures.append('no wire u_decimator.%s after flattening' % pin)
        continue
    todo = bits(ys.SigSpec(wire))
    seen = set()
    while todo:
        bit = todo.pop()
        if bit in seen or bit == 'const':
            continue
        seen.add(bit)
        if bit in ports:
            if ports[bit] != 'scan_en':
                failures.append('u_decimator.%s comes from the port %s' % (pin, ports[bit]))
            continue
        cell = drivers.get(bit)
        if cell is None:
            failures.append('u_decimator.%s comes from the undriven %s' % (pin, bit))
        elif cell.type.str() == '$dff':
            registers += 1
            if bad_rule:
                failures.append('u_decimator.%s comes from the register %s' % (pin, cell.name.str()))
            elif 'u_decimator.' in cell.name.str():
                failures.append('u_decimator.%s comes from the decimator\'s own register %s' % (pin, cell.name.str()))
            elif cell.getParam(ys.IdString('\\CLK_POLARITY')).as_int() != 1 or \
                    bits(cell.getPort(ys.IdString('\\CLK')))[0] not in gated | {clock}:
                failures.append('u_decimator.%s comes from %s, which does not load on the rising edge of clk'
                                % (pin, cell.name.str()))
        elif cell.type.str().startswith('$') and 'dff' not in cell.type.str() and 'latch' not in cell.type.str() \
                and not cell.type.str().startswith(('$mem', '$ff', '$sr')):
            for port, signal in cell.connections_.items():
                if cell.input(port):
                    todo += bits(signal)
        else:
            failures.append('u_decimator.%s comes from %s of type %s' % (pin, cell.name.str(), cell.type.str()))
for failure in failures:
    print('structure: ' + failure)
print('structure: the held inputs come from %d registers' % registers)
print('structure: %s' % ('FAIL' if failures else 'PASS'))
