#!/usr/bin/env python3
"""Own proofs that general mutants 11 of the sign-off draw changes no port of spe.

The sign-off command's mutant proof leaves mutant 11 undecided (it stops at its time limit), so this
proof stands in for it. The mutant inverts bit 6 of the pass sequencer's counter when the last
butterfly of the last pass issues, so the idle sequencer holds another counter.

The proof is split at the transform engine's output to the scheduler:

* engine: spe_fft with the mutant against spe_fft without it, from the same inputs, gives the same
  outputs in every cycle, except the count of cycles left in the passes after a cycle in which the
  sequencer was idle, and except SRAM pins in a cycle in which their enable is low (write data: in
  which no write is made).
* scheduler: two schedulers whose counts of cycles left differ only after a cycle in which the
  sequencer was idle give the same outputs, given that a half in its passes means an active
  sequencer (spe_fft, half_transforming).

The count goes to the scheduler alone, every other output of spe_fft is equal, and all else in spe is
the same in both designs, so by induction over the cycles both designs drive the same ports and the
same SRAM accesses. Both models start from zeros, model each clock gate as the clock enable of the
registers behind it, and cut the multipliers of spe_complex_multiplier out as functions that give
equal products for equal operands in both copies. Each proof is property-directed reachability in
ABC on an AIGER model written by Yosys; anything but 'Property proved' fails.

With --controls, each proof is also run on a wrong claim, which must end with a counterexample: for
the scheduler, the estimate of the passes compared in every cycle; for the engine, the products of
the two copies not assumed equal.
"""
import argparse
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


def command(args, log):
    with open(log, 'w') as handle:
        return subprocess.run(args, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode


def prepare(out, name, top, files, module, registers=True, cut=''):
    env = dict(os.environ, P_FILES=' '.join(files), P_TOP=top, P_MODULE=module, P_OUT=os.path.join(out, name + '.v'),
               P_REGISTERS='1' if registers else '0', P_CUT=cut,
               P_STUBS=os.path.join(HERE, 'proof_product.v') if cut else '')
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


def prove(out, name, aig, seconds):
    log = os.path.join(out, name + '.abc.log')
    start = time.time()
    command(['timeout', str(seconds + 60), 'yosys-abc', '-c', 'read_aiger %s; print_stats; pdr -T %d' % (aig, seconds)],
            log)
    text = open(log).read()
    if re.search(r'^Property proved\.', text, re.M):
        verdict = 'PROVED'
    elif re.search(r'was asserted in frame', text):
        verdict = 'REFUTED'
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--out', default='build/mutant_proof')
    parser.add_argument('--controls', action='store_true', help='also run the wrong claims, which must be refuted')
    parser.add_argument('--only', choices=('engine', 'scheduler'))
    arguments = parser.parse_args()
    out = os.path.join(ROOT, arguments.out)
    os.makedirs(out, exist_ok=True)
    results = []
    if arguments.only in (None, 'scheduler'):
        results += scheduler(out, arguments.controls)
    if arguments.only in (None, 'engine'):
        results += engine(out, arguments.controls)
    failed = 0
    for name, verdict, seconds, log in results:
        expected = 'REFUTED' if ',' in name else 'PROVED'
        ok = verdict == expected
        failed += not ok
        print('mutant proof: %-48s %-9s %6.0f s %s' % (name, verdict, seconds, '' if ok else 'FAIL, see ' + os.path.relpath(log, ROOT)))
    print('mutant proof: %s' % ('PASS' if failed == 0 else 'FAIL'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
