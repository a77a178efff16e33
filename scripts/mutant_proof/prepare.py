# Yosys Python script (yosys -y): one module of the design as a model of a single clock edge for the
# mutant proofs. Each clock gate becomes a clock enable of the registers behind it (a register behind a
# gate loads at a clock edge only if the gate's GATE or SCE input was high before that edge, which is
# what the gate's latch passes on), the instances of the modules in P_CUT become ports, and every
# register output becomes an output port, so that the two copies can be compared register by register.
#
# Environment: P_FILES (SystemVerilog files), P_TOP, P_MODULE (name of the result), P_OUT (Verilog),
# P_CUT (blackbox modules, with their stub file P_STUBS), P_REGISTERS (1 to expose the registers).
import os
from pyosys import libyosys as ys

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def key(signal):
    return ','.join('%s[%d]' % (bit.wire.name.str(), bit.offset) if bit.wire is not None else 'const'
                    for bit in signal.to_sigbit_vector())


run('read_verilog -lib tb/models/sky130_fd_sc_hd__sdlclkp_1.v ' + os.environ.get('P_STUBS', ''))
run('read_slang --top %s --single-unit --compat vcs --ignore-timing --ignore-assertions %s'
    % (os.environ['P_TOP'], os.environ['P_FILES']))
run('hierarchy -top ' + os.environ['P_TOP'])
run('proc')
run('memory')
run('flatten')
run('opt_clean -purge')
module = design.module(ys.IdString('\\' + os.environ['P_TOP']))

gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == '\\sky130_fd_sc_hd__sdlclkp_1':
        enable = module.Or(ys.IdString('$proof_enable_%d' % len(gates)), cell.getPort(ys.IdString('\\GATE')),
                           cell.getPort(ys.IdString('\\SCE')))
        gates[key(cell.getPort(ys.IdString('\\GCLK')))] = (cell.getPort(ys.IdString('\\CLK')), enable, cell.name)

converted = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != '$dff':
        continue
    clock = key(cell.getPort(ys.IdString('\\CLK')))
    if clock not in gates:
        continue
    source, enable, _ = gates[clock]
    q = cell.getPort(ys.IdString('\\Q'))
    d = cell.getPort(ys.IdString('\\D'))
    held = module.addWire(ys.IdString('$proof_d_%d' % converted), d.size())
    module.addMux(ys.IdString('$proof_mux_%d' % converted), q, d, enable, ys.SigSpec(held))
    cell.setPort(ys.IdString('\\D'), ys.SigSpec(held))
    cell.setPort(ys.IdString('\\CLK'), source)
    converted += 1

# A gated clock that reaches anything but a register clock pin cannot be modelled this way.
for cell in list(module.cells_.values()):
    if cell.type.str() == '\\sky130_fd_sc_hd__sdlclkp_1':
        continue
    for port, signal in cell.connections_.items():
        if key(signal) in gates and not (cell.type.str() == '$dff' and port.str() == '\\CLK'):
            raise SystemExit('prepare: gated clock reaches %s (%s) pin %s' % (cell.name.str(), cell.type.str(), port.str()))
for _, (_, _, name) in gates.items():
    module.remove(module.cell(name))
print('prepare: %s, %d clock gates, %d registers behind them' % (os.environ['P_TOP'], len(gates), converted))

run('opt_clean')
for cut in os.environ.get('P_CUT', '').split():
    run('expose -evert t:' + cut)
run('opt_clean')
if os.environ.get('P_REGISTERS') == '1':
    run('expose -dff')
    run('opt_clean')
run('bwmuxmap')
run('rename %s %s' % (os.environ['P_TOP'], os.environ['P_MODULE']))
run('write_verilog -noattr ' + os.environ['P_OUT'])
