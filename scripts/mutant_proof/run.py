#!/usr/bin/env python3
"""Own proofs that general mutants 11 and 12 of the sign-off draw change no port of spe.

The sign-off command's mutant proof leaves mutants 11 and 12 undecided, so these proofs stand in for it.
Every proof is run on an AIGER model that Yosys writes of two copies in a harness (harness.py), by ABC;
anything but a proof fails, and so does a wrong claim (--controls) that is not refuted.

Mutant 11 inverts bit 6 of the pass sequencer's counter when the last butterfly of the last pass
issues, so the idle sequencer holds another counter. The proof is split at the transform engine's
output to the scheduler:

* engine: spe_fft with the mutant against spe_fft without it, from the same inputs, gives the same
  outputs in every cycle, except the count of cycles left in the passes after a cycle in which the
  sequencer was idle, and except SRAM pins in a cycle in which their enable is low (write data: in
  which no write is made).
* scheduler: two schedulers whose counts of cycles left differ only after a cycle in which the
  sequencer was idle give the same outputs, given that a half in its passes means an active
  sequencer (spe_fft, half_transforming).

The count goes to the scheduler alone, every other output of spe_fft is equal, and all else in spe is
the same in both designs, so by induction over the cycles both designs drive the same ports and the
same SRAM accesses. Both models model each clock gate as the clock enable of the registers behind it
and cut the multipliers of spe_complex_multiplier out as functions that give equal products for equal
operands in both copies. Both proofs are property-directed reachability.

Mutant 12 feeds the decimator's clock gate the inverted clock, so the registers behind it load on the
falling edge, half a cycle before the rising edge at which they load without the mutant. The proof
has four parts:

* 12 decimator: a two-edge model (prepare.py, P_EDGES) of spe_decimator with the mutant against one
  without it. The inputs reset, scan_en, running and closing change only with a rising edge; in_valid
  and in_data may change in every half cycle. Then overrun, sample_valid and every register that
  loads on the rising edge in both are equal at all times; after each rising edge every register
  pair is equal; and before each rising edge, part R of the sample words is equal unless the term
  L_R (LOADS below) holds. The coefficient products are cut out as functions (equal operands give
  equal products in both copies and in consecutive half cycles of one copy, and zero gives zero).
  Proved by k-induction: no failure in BASE_FRAMES half cycles from the start, and the inductive
  step over three half cycles.
* 12 sample words held while valid: in the decimator without the mutant, sample_valid[R] is never
  high in a cycle in which L_R holds (property-directed reachability).
* 12 overlap buffer R, for R = 0, 1, 2: two buffers whose sample words differ only in cycles without
  sample_valid give the same outputs, SRAM pins while their enable is low aside (property-directed
  reachability). Since a buffer's registers are loaded only on the rising edge, its outputs are equal
  in both halves of every cycle.
* 12 structure (structure.py): the sample words reach only the buffers, part R buffer R with
  sample_valid[R], and the held inputs of the decimator come from registers outside it that load on
  the rising edge, from constants and from the port scan_en (held at 0 in the function mode).

So before each rising edge, where the buffers and every other register take them, all outputs of the
decimator with the mutant that anything reads equal those without it, and all else in spe is the same
in both designs. All models start from zeros.

With --controls, each proof is also run on a wrong claim, which must end with a counterexample: for
the scheduler, the estimate of the passes compared in every cycle; for the engine, the products of
the two copies not assumed equal; for the decimator, the sample words compared before every rising
edge; for the held sample words, a load in the cycle before a valid; for buffer 0, words equal only
in bits 0 to 30 while valid. The structure check must fail on two wrong rules: buffer R given part
R+1, and held inputs allowed from no register.
"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))

MUTANT_11 = ('rtl/spe_pass_sequencer.sv',
             "      end else begin\n        active_next = 1'b0;\n      end\n",
             "      end else begin\n        active_next = 1'b0;\n        counter_next[6] = ~counter[6];\n      end\n")

MUTANT_12 = ('rtl/sky130/spe_clock_gate.sv', '    .CLK(clk),\n', '    .CLK(~clk),\n')

BASE_FRAMES = 24

# L0 to L2: a rising edge loads part R of the decimator's sample words, over the registers of the first
# copy and the inputs. The claims use these terms alone, so they need not match the RTL's conditions
# for the chain of claims to hold; the proofs show that they do.
LOADS = ["(a_input_valid && running && !closing && (a_first_pending || a_gap_count == 3'd6))",
         "(a_product_valid && a_product_stage == 2'd1)", "(a_product_valid && a_product_stage == 2'd3)"]

PRODUCTS = (('rc', 'value_re', 'cosine'), ('is', 'value_im', 'sine'),
            ('ic', 'value_im', 'cosine'), ('rs', 'value_re', 'sine'))


def edit(source, target, old, new):
    text = open(os.path.join(ROOT, source)).read()
    if text.count(old) != 1:
        raise SystemExit('mutant proof: %s does not hold the text to change exactly once' % source)
    open(target, 'w').write(text.replace(old, new))


def cut_multiplier(target):
    text = open(os.path.join(ROOT, 'rtl/spe_complex_multiplier.sv')).read()
    for name, a, b in PRODUCTS:
        old = '    product_%s <= %s * %s;\n' % (name, a, b)
        if text.count(old) != 1:
            raise SystemExit('mutant proof: spe_complex_multiplier.sv has no single product_%s' % name)
        text = text.replace(old, '    product_%s <= cut_%s;\n' % (name, name))
    cuts = ''.join('  logic signed [33:0] cut_%s;\n  proof_product u_mul_%s (.a(%s), .b(%s), .y(cut_%s));\n'
                   % (name, name, a, b, name) for name, a, b in PRODUCTS)
    anchor = '  assign cosine = twiddle[31:16];\n'
    text = text.replace(anchor, cuts + anchor)
    open(target, 'w').write(text)


DECIMATOR_PRODUCTS = (('outer', 'HALFBAND_C5', 24), ('middle', 'HALFBAND_C3', 28), ('inner', 'HALFBAND_C1', 31))


def cut_decimator(source, target):
    text = open(source).read()
    for name, constant, width in DECIMATOR_PRODUCTS:
        old = "      product_%s[part] <= %s[part] * %d'(%s);\n" % (name, name, width, constant)
        if text.count(old) != 1:
            raise SystemExit('mutant proof: spe_decimator.sv has no single product_%s' % name)
        text = text.replace(old, '      product_%s[part] <= cut_%s[part];\n' % (name, name))
    cuts = ''.join('  logic signed [%d:0] cut_%s [2];\n' % (width - 1, name) + ''.join(
        '  proof_%s u_cut_%s%d (.a(%s[%d]), .y(cut_%s[%d]));\n' % (name, name, part, name, part, name, part)
        for part in range(2)) for name, _, width in DECIMATOR_PRODUCTS)
    anchor = '  // STAGE B: COEFFICIENT PRODUCTS\n'
    if text.count(anchor) != 1:
        raise SystemExit('mutant proof: spe_decimator.sv has no single stage B')
    open(target, 'w').write(text.replace(anchor, cuts + anchor))


def command(args, log):
    with open(log, 'w') as handle:
        return subprocess.run(args, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def prepare(out, name, top, files, module, registers=True, cut='', edges=False, stubs='proof_product.v', params=''):
    env = dict(os.environ, P_PARAMS=params, P_EDGES='1' if edges else '0', P_FILES=' '.join(files), P_TOP=top, P_MODULE=module, P_OUT=os.path.join(out, name + '.v'),
               P_REGISTERS='1' if registers else '0', P_CUT=cut,
               P_STUBS=os.path.join(HERE, stubs) if cut else '')
    log = os.path.join(out, name + '.prepare.log')
    with open(log, 'w') as handle:
        code = subprocess.run(['yosys', '-q', '-y', os.path.join(HERE, 'prepare.py')], cwd=ROOT, env=env,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(os.path.join(out, name + '.v')):
        raise SystemExit('mutant proof: preparing %s failed, see %s' % (name, log))


def model(out, name, spec):
    spec_file = os.path.join(out, name + '.json')
    spec['harness'] = os.path.join(out, name + '_harness.v')
    json.dump(spec, open(spec_file, 'w'), indent=1)
    if command([sys.executable, os.path.join(HERE, 'harness.py'), spec_file], os.path.join(out, name + '.harness.log')):
        raise SystemExit('mutant proof: harness of %s failed' % name)
    script = os.path.join(out, name + '.ys')
    aig = os.path.join(out, name + '.aig')
    open(script, 'w').write('\n'.join([
        'read_verilog %s %s' % (' '.join(sorted({spec['model_a'], spec['model_b']})), spec['harness']),
        'hierarchy -top ' + spec['top'], 'proc', 'flatten', 'memory_map', 'opt',
        'setundef -undriven -zero', 'techmap', 'opt -fast', 'dffunmap', 'setundef -zero -init', 'aigmap',
        'opt_clean', 'write_aiger -zinit ' + aig]) + '\n')
    if command(['yosys', '-q', script], os.path.join(out, name + '.yosys.log')) or not os.path.exists(aig):
        raise SystemExit('mutant proof: model of %s failed' % name)
    return aig


def prove(out, name, aig, seconds, depth=0):
    """Property-directed reachability, or with a depth, k-induction: bounded model checking from the
    initial state over BASE_FRAMES frames and the inductive step over depth frames after
    combinational merging of equal nodes."""
    log = os.path.join(out, name + '.abc.log')
    start = time.time()
    if depth:
        script = 'read_aiger %s; print_stats; bmc3 -F %d; strash; fraig; ind -F %d -T %d' % (aig, BASE_FRAMES, depth, seconds)
    else:
        script = 'read_aiger %s; print_stats; pdr -T %d' % (aig, seconds)
    command(['timeout', str(seconds + 60), 'yosys-abc', '-c', script], log)
    text = open(log).read()
    if re.search(r'was asserted in frame', text):
        verdict = 'REFUTED'
    elif not depth and re.search(r'^Property proved\.', text, re.M):
        verdict = 'PROVED'
    elif (depth and re.search(r'^No output asserted in %d frames\.' % BASE_FRAMES, text, re.M)
          and re.search(r'^Networks are equivalent\.', text, re.M)):
        verdict = 'PROVED'
    else:
        verdict = 'UNDECIDED'
    return verdict, time.time() - start, log


def engine(out, controls):
    mutant = os.path.join(out, 'spe_pass_sequencer_mutant.sv')
    edit(MUTANT_11[0], mutant, MUTANT_11[1], MUTANT_11[2])
    multiplier = os.path.join(out, 'spe_complex_multiplier_cut.sv')
    cut_multiplier(multiplier)
    common = ['rtl/spe_pkg.sv', 'rtl/spe_fft.sv', 'rtl/spe_butterfly.sv', multiplier]
    tail = ['rtl/spe_unload_reader.sv', 'rtl/sky130/spe_clock_gate.sv']
    prepare(out, 'engine_a', 'spe_fft', common + ['rtl/spe_pass_sequencer.sv'] + tail, 'spe_fft_a', cut='proof_product')
    prepare(out, 'engine_b', 'spe_fft', common + [mutant] + tail, 'spe_fft_b', cut='proof_product')
    banks = lambda port, width, guard: '=' + ' || '.join(
        '(%s && a_%s[%d:%d] != b_%s[%d:%d])' % (guard.format(i=i), port, width * i + width - 1, width * i, port,
                                                  width * i + width - 1, width * i) for i in range(4))
    conditions = {
        # The mutant's own state: the counter differs while the sequencer is idle, and with it the
        # candidate fields that the sequencer offers when no candidate is valid.
        'u_sequencer_counter': 'never',
        'candidate_(half|first|last|final|address|rotation|twiddle|negate)': 'a_candidate_valid',
        # Pipeline registers that carry candidate fields along whether or not their stage is valid;
        # what they drive is compared at the outputs.
        r'(read_slot_0_|write_slot_0_|bank_capture_\d_|operand_select_0_|loader_select_0_|twiddle_capture_0_'
        r'|u_butterfly_u_multiplier\d_\w+|u_butterfly_magnitude\d|u_butterfly_(shift|direct_re|direct_im|negate|twiddle\d)_s\d'
        r'|u_butterfly_[us]\d_(re|im)|u_butterfly_y0)': 'never',
        'transform_left': 'was_active',
        'bank_a_we': "=(a_bank_a_en & (a_bank_a_we ^ b_bank_a_we)) != 4'b0",
        'bank_a_addr': banks('bank_a_addr', 8, 'a_bank_a_en[{i}]'),
        'bank_a_wdata': banks('bank_a_wdata', 32, 'a_bank_a_en[{i}] && a_bank_a_we[{i}]'),
        'bank_b_addr': banks('bank_b_addr', 8, 'a_bank_b_en[{i}]'),
        'twiddle0_b_addr': 'a_twiddle0_b_en', 'twiddle1_b_addr': 'a_twiddle1_b_en',
        'twiddle1_a_we': 'a_twiddle1_a_en', 'twiddle1_a_addr': 'a_twiddle1_a_en',
        'twiddle1_a_wdata': 'a_twiddle1_a_en && a_twiddle1_a_we',
    }
    spec = {'model_a': os.path.join(out, 'engine_a.v'), 'model_b': os.path.join(out, 'engine_b.v'),
            'module_a': 'spe_fft_a', 'module_b': 'spe_fft_b', 'top': 'proof_engine', 'cut_prefix': ['u_mul_'],
            'logic': "  reg was_active = 1'b0;\n  always @(posedge clk) was_active <= a_u_sequencer_active;",
            'conditions': conditions}
    results = [('11 engine',) + prove(out, 'engine', model(out, 'engine', dict(spec)), 1800)]
    if controls:
        # A difference deep in the engine is found late, so the control breaks the products instead.
        wrong = dict(spec, cut_assume=False)
        results.append(('11 engine, products not assumed equal',) + prove(out, 'engine_control', model(out, 'engine_control', wrong), 1800))
    return results


def scheduler(out, controls):
    prepare(out, 'scheduler', 'spe_scheduler', ['rtl/spe_pkg.sv', 'rtl/spe_scheduler.sv'], 'spe_scheduler_x')
    spec = {'model_a': os.path.join(out, 'scheduler.v'), 'model_b': os.path.join(out, 'scheduler.v'),
            'module_a': 'spe_scheduler_x', 'module_b': 'spe_scheduler_x', 'top': 'proof_scheduler',
            'split': ['transform_left'], 'inputs': ['sequencer_active'],
            'assume': ["(half_transforming == 2'b00 || sequencer_active)",
                       '(!was_active || transform_left_a == transform_left_b)'],
            'logic': "  reg was_active = 1'b0;\n  reg was_was_active = 1'b0;\n"
                     "  always @(posedge clk) begin\n    was_active <= sequencer_active;\n"
                     "    was_was_active <= was_active;\n  end",
            # The estimate of the passes follows the count a cycle later.
            'conditions': {'transform_estimate': 'was_was_active'}}
    results = [('11 scheduler',) + prove(out, 'scheduler', model(out, 'scheduler', dict(spec)), 900)]
    if controls:
        wrong = dict(spec, conditions={})
        results.append(('11 scheduler, estimate compared in every cycle',) + prove(out, 'scheduler_control', model(out, 'scheduler_control', wrong), 900))
    return results


def decimator(out, controls):
    mutant = os.path.join(out, 'spe_clock_gate_mutant.sv')
    edit(MUTANT_12[0], mutant, MUTANT_12[1], MUTANT_12[2])
    decimator = os.path.join(out, 'spe_decimator_cut.sv')
    cut_decimator(os.path.join(ROOT, 'rtl/spe_decimator.sv'), decimator)
    cut = dict(cut='proof_outer proof_middle proof_inner', stubs='proof_decimator_products.v', edges=True)
    prepare(out, 'decimator_a', 'spe_decimator', ['rtl/spe_pkg.sv', decimator, 'rtl/sky130/spe_clock_gate.sv'],
            'spe_decimator_a', **cut)
    prepare(out, 'decimator_b', 'spe_decimator', ['rtl/spe_pkg.sv', decimator, mutant], 'spe_decimator_b', **cut)
    parts = ' || '.join('(!%s && a_sample_data[%d:%d] != b_sample_data[%d:%d])'
                        % (LOADS[r], 32 * r + 31, 32 * r, 32 * r + 31, 32 * r) for r in range(3))
    spec = {'model_a': os.path.join(out, 'decimator_a.v'), 'model_b': os.path.join(out, 'decimator_b.v'),
            'module_a': 'spe_decimator_a', 'module_b': 'spe_decimator_b', 'top': 'proof_decimator',
            'edges': True, 'held': ['reset', 'scan_en', 'running', 'closing'], 'cut_prefix': ['u_cut_'], 'cut_time': True,
            'cut_zero': True,
            'conditions': {
                # The registers behind the gate: equal after each rising edge.
                r'(odd_line|even_line|outer_0_|middle_0_|inner_0_|center_0_|product_\w+)': 'clk',
                # The sample words: equal after each rising edge, and before it in each part that the
                # edge does not load.
                'sample_data': '=(clk && a_sample_data != b_sample_data) || (!clk && (%s))' % parts}}
    results = [('12 decimator',) + prove(out, 'decimator', model(out, 'decimator', dict(spec)), 900, depth=3)]
    if controls:
        wrong = dict(spec, conditions=dict(spec['conditions'], sample_data="1'b1"))
        results.append(('12 decimator, sample words compared before every edge',)
                       + prove(out, 'decimator_control', model(out, 'decimator_control', wrong), 900, depth=3))
    return results


def stability(out, controls):
    prepare(out, 'stability', 'spe_decimator', ['rtl/spe_pkg.sv', 'rtl/spe_decimator.sv', 'rtl/sky130/spe_clock_gate.sv'],
            'spe_decimator_x')
    term = ' || '.join('(a_sample_valid[%d] && %s)' % (r, LOADS[r]) for r in range(3))
    spec = {'model_a': os.path.join(out, 'stability.v'), 'model_b': os.path.join(out, 'stability.v'),
            'module_a': 'spe_decimator_x', 'module_b': 'spe_decimator_x', 'top': 'proof_stability',
            'conditions': {'.*': 'never', 'sample_valid': '=' + term}}
    results = [('12 sample words held while valid',) + prove(out, 'stability', model(out, 'stability', dict(spec)), 900)]
    if controls:
        # Part 0 is loaded in the cycle before it is valid.
        wrong = dict(spec, conditions={'.*': 'never', 'sample_valid': "=(a_input_valid && running && !closing "
                                                                      "&& a_sample_valid[0] == 1'b0 && %s)" % LOADS[0]})
        results.append(('12 sample words held while valid, a load before the valid',)
                       + prove(out, 'stability_control', model(out, 'stability_control', wrong), 900))
    return results


def buffers(out, controls):
    results = []
    for r in range(3):
        name = 'buffer%d' % r
        prepare(out, name, 'spe_overlap_buffer', ['rtl/spe_pkg.sv', 'rtl/spe_overlap_buffer.sv', 'rtl/sky130/spe_clock_gate.sv'],
                'spe_overlap_buffer_%d' % r, registers=False, params='RESOLUTION=%d' % r)
        spec = {'model_a': os.path.join(out, name + '.v'), 'model_b': os.path.join(out, name + '.v'),
                'module_a': 'spe_overlap_buffer_%d' % r, 'module_b': 'spe_overlap_buffer_%d' % r, 'top': 'proof_' + name,
                'split': ['sample_data'], 'assume': ['(!sample_valid || sample_data_a == sample_data_b)'],
                'conditions': {'ram_a_(we|addr)': 'a_ram_a_en', 'ram_a_wdata': 'a_ram_a_en && a_ram_a_we',
                               'ram_b_addr': 'a_ram_b_en'}}
        results.append(('12 overlap buffer %d' % r,) + prove(out, name, model(out, name, dict(spec)), 900))
        if controls and r == 0:
            wrong = dict(spec, assume=['(!sample_valid || sample_data_a[30:0] == sample_data_b[30:0])'])
            results.append(('12 overlap buffer 0, words equal but for bit 31',)
                           + prove(out, name + '_control', model(out, name + '_control', wrong), 900))
    return results


def structure(out, controls):
    files = ['rtl/spe_pkg.sv'] + sorted(f for f in glob.glob('rtl/*.sv', root_dir=ROOT) + glob.glob('rtl/sky130/*.sv', root_dir=ROOT)
                                        if not f.endswith('spe_pkg.sv'))
    results = []
    for name, bad in [('12 structure', '')] + ([('12 structure, buffer R given part R+1', 'parts'),
                                                 ('12 structure, held inputs from no register', 'sources')] if controls else []):
        log = os.path.join(out, 'structure%s.log' % ('_' + bad if bad else ''))
        start = time.time()
        env = dict(os.environ, P_FILES=' '.join(files), P_BAD=bad)
        with open(log, 'w') as handle:
            subprocess.run(['yosys', '-q', '-y', os.path.join(HERE, 'structure.py')], cwd=ROOT, env=env,
                           stdout=handle, stderr=subprocess.STDOUT)
        text = open(log).read()
        verdict = 'HOLDS' if re.search(r'^structure: PASS$', text, re.M) else (
            'BROKEN' if re.search(r'^structure: FAIL$', text, re.M) else 'UNDECIDED')
        results.append((name, verdict, time.time() - start, log))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--out', default='build/mutant_proof')
    parser.add_argument('--controls', action='store_true', help='also run the wrong claims, which must be refuted')
    parser.add_argument('--only', choices=('engine', 'scheduler', 'decimator', 'stability', 'buffers', 'structure'))
    parser.add_argument('--root', help='the tree whose rtl/ is proved, such as the patched copy of an ECO')
    arguments = parser.parse_args()
    if arguments.root:
        global ROOT
        ROOT = os.path.abspath(arguments.root)
    out = os.path.join(ROOT, arguments.out)
    os.makedirs(out, exist_ok=True)
    results = []
    if arguments.only in (None, 'scheduler'):
        results += scheduler(out, arguments.controls)
    if arguments.only in (None, 'structure'):
        results += structure(out, arguments.controls)
    if arguments.only in (None, 'stability'):
        results += stability(out, arguments.controls)
    if arguments.only in (None, 'buffers'):
        results += buffers(out, arguments.controls)
    if arguments.only in (None, 'decimator'):
        results += decimator(out, arguments.controls)
    if arguments.only in (None, 'engine'):
        results += engine(out, arguments.controls)
    failed = 0
    for name, verdict, seconds, log in results:
        if name.startswith('12 structure'):
            expected = 'BROKEN' if ',' in name else 'HOLDS'
        else:
            expected = 'REFUTED' if ',' in name else 'PROVED'
        ok = verdict == expected
        failed += not ok
        print('mutant proof: %-68s %-9s %6.0f s %s' % (name, verdict, seconds, '' if ok else 'FAIL, see ' + os.path.relpath(log, ROOT)))
    print('mutant proof: %s' % ('PASS' if failed == 0 else 'FAIL'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
