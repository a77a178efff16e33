# Yosys Python script (yosys -y): one module of the design as a model for the mutant proofs, with
# every register output exposed as an output port, so that two copies can be compared register by
# register, and the instances of the modules in P_CUT made ports.
#
# Single-edge model (default): each clock gate becomes a clock enable of the registers behind it (a
# register behind a gate loads at a clock edge only if the gate's GATE or SCE input was high before
# that edge, which is what the gate's latch passes on).
#
# Two-edge model (P_EDGES=1): one step of the new clock 'step' is half a clock cycle, and the clock
# port P_CLOCK becomes a data input that holds the clock's level in that half. A register loads at the
# step that ends with its edge: one of the clock loads on the rising edge, so in a step with the clock
# low. A gate whose clock pin is the inverted clock has its latch open while the clock is high and
# its output rises on the falling edge, so the registers behind it load in a step with the clock high
# if GATE or SCE was high in it; a gate on the clock itself loads them in a step with the clock low.
#
# Environment: P_FILES (SystemVerilog files), P_TOP, P_MODULE (name of the result), P_OUT (Verilog),
# P_CUT (blackbox modules, with their stub file P_STUBS), P_REGISTERS (1 to expose the registers),
# P_EDGES (1 for the two-edge model), P_CLOCK (clock port of the two-edge model, default clk), P_PARAMS
# (NAME=VALUE parameters of the top).
import os
from pyosys import libyosys as ys

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def key(signal):
    return ','.join('%s[%d]' % (bit.wire.name.str(), bit.offset) if bit.wire is not None else 'const'
                    for bit in signal.to_sigbit_vector())


run('read_verilog -lib tb/models/sky130_fd_sc_hd__sdlclkp_1.v ' + os.environ.get('P_STUBS', ''))
run('read_slang --top %s %s --single-unit --compat vcs --ignore-timing --ignore-assertions %s'
    % (os.environ['P_TOP'], ' '.join('-G ' + p for p in os.environ.get('P_PARAMS', '').split()), os.environ['P_FILES']))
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

edges = os.environ.get('P_EDGES') == '1'
clock_port = os.environ.get('P_CLOCK', 'clk')
clock_key = key(ys.SigSpec(module.wire(ys.IdString('\\' + clock_port)))) if edges else None
inverted = {}
for cell in list(module.cells_.values()):
    if cell.type.str() in ('$not', '$logic_not', '$_NOT_'):
        inverted[key(cell.getPort(ys.IdString('\\Y')))] = key(cell.getPort(ys.IdString('\\A')))
if edges:
    step = module.addWire(ys.IdString('\\step'))
    step.port_input = True
    module.fixup_ports()
    level = ys.SigSpec(module.wire(ys.IdString('\\' + clock_port)))
    low = module.Not(ys.IdString('$proof_low'), level)

converted = 0
rising = falling = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != '$dff':
        if edges and any(word in cell.type.str().lower() for word in ('dff', 'latch', '$ff', '$sr')):
            raise SystemExit('prepare: register %s of type %s cannot be modelled' % (cell.name.str(), cell.type.str()))
        continue
    clock = key(cell.getPort(ys.IdString('\\CLK')))
    q = cell.getPort(ys.IdString('\\Q'))
    d = cell.getPort(ys.IdString('\\D'))
    if clock in gates:
        source, enable, _ = gates[clock]
    elif edges and clock == clock_key:
        source, enable = cell.getPort(ys.IdString('\\CLK')), None
    else:
        continue
    if not edges:
        load = enable
    else:
        if cell.getParam(ys.IdString('\\CLK_POLARITY')).as_int() != 1:
            raise SystemExit('prepare: register %s loads on a falling clock edge' % cell.name.str())
        if key(source) == clock_key:
            load, rising = low, rising + 1
        elif inverted.get(key(source)) == clock_key:
            load, falling = level, falling + 1
        else:
            raise SystemExit('prepare: register %s has a clock that is neither %s nor its inverse' % (cell.name.str(), clock_port))
        if enable is not None:
            load = module.And(ys.IdString('$proof_load_%d' % converted), load, enable)
    held = module.addWire(ys.IdString('$proof_d_%d' % converted), d.size())
    module.addMux(ys.IdString('$proof_mux_%d' % converted), q, d, load, ys.SigSpec(held))
    cell.setPort(ys.IdString('\\D'), ys.SigSpec(held))
    cell.setPort(ys.IdString('\\CLK'), ys.SigSpec(step) if edges else source)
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
if edges:
    for cell in list(module.cells_.values()):
        if cell.type.str() == '$dff' and key(cell.getPort(ys.IdString('\\CLK'))) != key(ys.SigSpec(step)):
            raise SystemExit('prepare: register %s has a clock that is not modelled' % cell.name.str())
    print('prepare: %s, two-edge model, %d clock gates, %d registers load on the rising edge and %d on the falling edge'
          % (os.environ['P_TOP'], len(gates), rising, falling))
else:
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
