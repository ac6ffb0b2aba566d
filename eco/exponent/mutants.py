#!/usr/bin/env python3
"""Mutants of the word-0 block exponent, run against the refiner bench.

usage: mutants.py PATCHED_ROOT [--self-test]
"""
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
WORKERS = 8
RUN_TIMEOUT = 120                    # seconds, far above the slowest run

WORD0 = "{6'd0, head.exponent, head.dopp"
FIELDS = '{exponent, delay, a2_im'
CAPTURE = 'if (finish && fit_fitted) begin'
TAKE = 'fit_exponent <= block_exponent;'
CLEAR = "      fit_exponent <= '0;\n"

# A surface value is a sum of 16 windows of 512 samples, each at most 9 after the
# wipe-off, so it stays below 2^17 and E never exceeds 6.
BELOW_EIGHT = 'E is at most 6, so bit 3 of the field is never 1'


def stuck(bit, value):
    parts = []
    if bit < 3:
        parts.append('head.exponent[3:%d]' % (bit + 1))
    parts.append("1'b%d" % value)
    if bit > 0:
        parts.append('head.exponent[%d:0]' % (bit - 1))
    return "{6'd0, {%s}, head.dopp" % ', '.join(parts)


# name, file, text, replacement, reason when the mutant is equivalent
MUTANTS = []
for bit in range(4):
    for value in (0, 1):
        MUTANTS.append(('word0_exp%d_stuck%d' % (bit, value), 'result_queue.sv', WORD0, stuck(bit, value),
                        BELOW_EIGHT if (bit, value) == (3, 0) else None))
MUTANTS += [
    ('capture_without_fitted', 'fitter.sv', CAPTURE, 'if (finish) begin', None),
    ('capture_fitted_inverted', 'fitter.sv', CAPTURE, 'if (finish && !fit_fitted) begin', None),
    ('capture_stuck_off', 'fitter.sv', CAPTURE, "if (1'b0) begin", None),
    ('capture_at_fit_start', 'fitter.sv', CAPTURE, 'if (fit_start && enable) begin', None),
    ('clear_removed', 'fitter.sv', CLEAR, '', None),
    ('fields_exp3_exp2_swapped', 'result_queue.sv', FIELDS, '{exponent[2], exponent[3], exponent[1:0], delay, a2_im', None),
    ('fields_exp1_exp0_swapped', 'result_queue.sv', FIELDS, '{exponent[3:2], exponent[0], exponent[1], delay, a2_im', None),
    ('fields_exp0_stuck1', 'result_queue.sv', FIELDS, "{exponent[3:1], 1'b1, delay, a2_im", None),
    ('fields_exp2_stuck0', 'result_queue.sv', FIELDS, "{exponent[3], 1'b0, exponent[1:0], delay, a2_im", None),
    ('word0_exp_from_word1_head', 'result_queue.sv', WORD0, "{6'd0, job[read_pointer].exponent, head.dopp", None),
    ('word0_bit58_set', 'result_queue.sv', WORD0, "{6'd1, head.exponent, head.dopp", None),
]

# The same value written another way, which every run must let through.
NO_OP = ('no_op', 'fitter.sv', TAKE, 'fit_exponent <= block_exponent[3:0];', None)


def fail(message):
    print('FAIL mutants: %s' % message)
    sys.exit(1)


# SOURCES

def design(root):
    path = os.path.join(root, 'designs', 'refiner.json')
    if not os.path.exists(path):
        path = os.path.join(REPOSITORY, 'designs', 'refiner.json')
    with open(path) as handle:
        return json.load(handle)


def kit_models():
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    cells = os.path.join(kit, 'sg13g2_stdcell', 'verilog')
    sram = os.path.join(kit, 'sg13g2_sram', 'verilog')
    return [os.path.join(cells, 'sg13g2_udp.v'), os.path.join(cells, 'sg13g2_stdcell.v')] + [
        os.path.join(sram, 'RM_IHPSG13_1P_%s_bm_bist.v' % name)
        for name in ('core_behavioral', '256x64_c2', '256x48_c2', '256x32_c2')]


def mutate(root, folder, mutant):
    name, file_name, text, replacement, _ = mutant
    rtl = os.path.join(folder, 'rtl')
    if os.path.exists(rtl):
        shutil.rmtree(rtl)
    shutil.copytree(os.path.join(root, 'rtl'), rtl)
    if name == 'none':
        return rtl
    path = os.path.join(rtl, file_name)
    with open(path) as handle:
        source = handle.read()
    if source.count(text) != 1:
        raise RuntimeError('%s: %r found %d times in %s' % (name, text, source.count(text), file_name))
    with open(path, 'w') as handle:
        handle.write(source.replace(text, replacement))
    return rtl


def build(root, folder, rtl, settings, jobs):
    bench = settings['bench']
    sources = [os.path.join(rtl, os.path.relpath(path, 'rtl')) for path in settings['files']]
    sources += kit_models() + [os.path.join(root, path) for path in bench['files']]
    command = ['verilator', '--binary', '--timing', '-j', str(jobs), '-DFUNCTIONAL',
               '--timescale', bench.get('timescale', '1ns/1ps'), '-Wno-fatal', '-Wno-SPECIFYIGN',
               '--top-module', bench['top'], '--Mdir', os.path.join(folder, 'obj'), '-o', 'bench'] + sources
    with open(os.path.join(folder, 'build.log'), 'w') as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    executable = os.path.join(folder, 'obj', 'bench')
    if status != 0 or not os.path.exists(executable):
        raise RuntimeError('build failed, see %s' % os.path.join(folder, 'build.log'))
    return executable


# RUNS

def run(executable, folder, arguments, limit):
    """Returns None for a pass, else the reason the run failed."""
    name = arguments[0].split('=', 1)[1]
    log_path = os.path.join(folder, name + '.log')
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run([executable] + arguments, stdout=log, stderr=subprocess.STDOUT,
                                    cwd=folder, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return 'hang'
    with open(log_path, errors='replace') as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith('BENCH FAIL'):
            return line[len('BENCH FAIL '):]
    if status != 0 or 'BENCH PASS' not in lines or any('%Error' in line for line in lines):
        return 'exit %d without BENCH PASS' % status
    return None


def run_all(executable, folder, runs, limits):
    for arguments in runs:
        reason = run(executable, folder, arguments, limits[arguments[0]])
        if reason:
            return arguments[0], reason
    return None


def try_mutant(root, build_root, settings, runs, limits, mutant):
    folder = os.path.join(build_root, mutant[0])
    os.makedirs(folder, exist_ok=True)
    try:
        executable = build(root, folder, mutate(root, folder, mutant), settings, 1)
    except RuntimeError as error:
        return mutant, None, str(error)
    return mutant, run_all(executable, folder, runs, limits), None


def main():
    arguments = sys.argv[1:]
    self_test = '--self-test' in arguments
    arguments = [argument for argument in arguments if argument != '--self-test']
    if len(arguments) != 1:
        sys.exit(__doc__.strip().splitlines()[-1])
    root = os.path.abspath(arguments[0])
    build_root = os.path.abspath(os.environ.get('BUILD', os.path.join(REPOSITORY, 'build', 'exponent', 'mutants')))
    for path in (os.path.join(root, 'rtl'), os.path.join(root, 'tests', 'cases')):
        if not os.path.isdir(path):
            fail('no %s' % path)
    if shutil.which('verilator') is None:
        fail('verilator not found')
    for path in kit_models():
        if not os.path.exists(path):
            fail('no %s' % path)
    settings = design(root)
    cases = os.path.join(root, 'tests', 'cases') + os.sep
    period = '+period_ns=%g' % settings['clocks'][0]['period_ns']
    runs = [argument.split() + ['+cases=' + cases, period] for argument in settings['bench']['plusargs']]
    mutants = [NO_OP] if self_test else MUTANTS
    started = time.time()

    # NO MUTANT
    folder = os.path.join(build_root, 'none')
    os.makedirs(folder, exist_ok=True)
    try:
        executable = build(root, folder, mutate(root, folder, ('none', None, None, None, None)), settings, WORKERS)
    except RuntimeError as error:
        fail('no mutant: %s' % error)
    seconds = {}
    for arguments in runs:
        start = time.time()
        reason = run(executable, folder, arguments, RUN_TIMEOUT)
        seconds[arguments[0]] = time.time() - start
        if reason:
            fail('no mutant: %s fails: %s' % (arguments[0], reason))
    print('no mutant: %d runs pass in %.0f s' % (len(runs), sum(seconds.values())))
    runs.sort(key=lambda arguments: seconds[arguments[0]])
    limits = {name: min(RUN_TIMEOUT, max(30.0, 10 * value)) for name, value in seconds.items()}

    # MUTANTS
    survivors = errors = 0
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        futures = [pool.submit(try_mutant, root, build_root, settings, runs, limits, mutant) for mutant in mutants]
        for future in futures:
            mutant, caught, error = future.result()
            name, reason = mutant[0], mutant[4]
            if error:
                errors += 1
                print('%-28s error     %s' % (name, error))
            elif caught and reason:
                errors += 1
                print('%-28s caught    %s: %s, but it was listed as equivalent' % (name, caught[0], caught[1]))
            elif caught:
                print('%-28s caught    %s: %s' % (name, caught[0], caught[1]))
            elif reason:
                print('%-28s survived  equivalent, %s' % (name, reason))
            else:
                survivors += 1
                print('%-28s survived  all %d runs pass' % (name, len(runs)))
    print('%d mutants, %d survived, %d errors, %.0f s' % (len(mutants), survivors, errors, time.time() - started))
    sys.exit(1 if survivors or errors else 0)


if __name__ == '__main__':
    main()
