#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
CELLS = ['tb/sg13g2_slgcp_1.v', 'tb/sg13g2_mux2_1.v']

# PROOF TOPS
SEQ = ['rtl/cg_gate.sv', 'rtl/hist_sequencer.sv']
SEQ_TOP = SEQ + ['tests/formal/fp_seq.sv']
ING = ['rtl/sync_reset.sv', 'rtl/ing_stream.sv', 'tests/formal/fp_ing.sv']
LANE = SEQ + ['rtl/lane_mac.sv', 'rtl/rsw_tapwrite.sv', 'tests/formal/fp_lane.sv']
MICH_WRAP = ['rtl/cg_gate.sv', 'rtl/mem_sram256x32.sv', 'tests/formal/fp_sram_track.sv',
             'tests/formal/fp_mich_wrap.sv']
MICH_RULE = SEQ + ['rtl/ing_stream.sv', 'tests/formal/fp_mich_rule.sv']
REFH = SEQ + ['rtl/ing_stream.sv', 'rtl/mem_sram512x64.sv', 'tests/formal/fp_sram_track.sv',
              'tests/formal/fp_refh.sv']
REFH_PAIR = SEQ + ['rtl/ing_stream.sv', 'tests/formal/fp_refh_side.sv', 'tests/formal/fp_refh_pair.sv']
REFH_MEM = ['rtl/cg_gate.sv', 'rtl/mem_sram512x64.sv', 'tests/formal/fp_sram_track.sv',
            'tests/formal/fp_refh_mem.sv']

# PROOFS
# An equivalence proof names its patch, the module that the patch changes and the proof top; a
# property proof (property=True) has one copy of its top, whose outputs must stay low, and takes
# a patch only as a fault case, or as the mutant's side of a pair (side). A proof with pdr gets
# that many seconds of PDR when dprove and k-induction leave it undecided. The proofs of a group
# run with --group, and open proofs only when named.
PROOFS = {
    'mutant_15': dict(patch='tests/cases/mutant_15.patch', module='hist_sequencer',
                      top='fp_seq', files=SEQ_TOP, expect='equal'),
    'mutant_99': dict(patch='tests/cases/mutant_99.patch', module='hist_sequencer',
                      top='fp_seq', files=SEQ_TOP, expect='equal'),
    'mutant_111': dict(patch='tests/cases/mutant_111.patch', module='ing_stream', top='fp_ing',
                       files=ING, expect='equal'),
    'mutant_106': dict(patch='tests/cases/mutant_106.patch', module='lane_mac', top='fp_lane',
                       files=LANE, params={'LANE': 4}, expect='equal'),
    'mutant_91': dict(patch='tests/cases/mutant_91.patch', module='lane_mac', top='fp_lane',
                      files=LANE, params={'LANE': 12}, expect='equal'),
    'mutant_10': dict(patch='tests/cases/mutant_10.patch', module='mem_sram256x32',
                      top='fp_mich_wrap', files=MICH_WRAP, expect='equal'),
    'mutant_10_rule': dict(property=True, top='fp_mich_rule', files=MICH_RULE, expect='equal'),
    'mutant_14': dict(patch='tests/cases/mutant_14.patch', module='ing_stream', top='fp_refh',
                      files=REFH, expect='equal', open=True),
    'mutant_14_pair': dict(property=True, patch='tests/cases/mutant_14.patch', module='ing_stream',
                           side='fp_refh_side', top='fp_refh_pair', files=REFH_PAIR, expect='equal',
                           pdr=1200, group='14'),
    'mutant_14_memory': dict(property=True, top='fp_refh_mem', files=REFH_MEM, expect='equal',
                             group='14'),

    # ECO 1: the write placed after the mic-fault clear survives the bench, since a REG_WRITE and
    # the clear never fall in one cycle; the set of adapt_en in place of its clear must differ.
    # Both take the RTL of the patched copy (make eco1-src).
    'eco1_write_wins': dict(patch='tests/cases/eco1_mutant_write_wins.patch', module='ing_stream',
                            top='fp_ing', files=ING, root='build/eco1/src', expect='equal', group='eco1'),
    'eco1_fault_set': dict(patch='tests/cases/eco1_mutant_set.patch', module='ing_stream',
                           top='fp_ing', files=ING, root='build/eco1/src', expect='differ', group='eco1'),

    # ECO 2: the decode cycle of a READBACK taken from reply_immediate in place of reply_request
    # survives the bench, since a memory READBACK raises starts_work in that cycle and so holds
    # the header anyway; without the term, as in release 1.1, the ingress must differ. Both take
    # the RTL of the patched copy (make eco2-src).
    'eco2_immediate': dict(patch='tests/cases/eco2_mutant_immediate.patch', module='ing_stream',
                           top='fp_ing', files=ING, root='build/eco2/src', expect='equal', group='eco2'),
    'eco2_fault_no_request': dict(patch='tests/cases/eco2_mutant_no_request.patch', module='ing_stream',
                                  top='fp_ing', files=ING, root='build/eco2/src', expect='differ',
                                  group='eco2'),

    # Observable changes that each proof top must find
    'fault_seq': dict(patch='tests/cases/mutant_fault_seq.patch', module='hist_sequencer',
                      top='fp_seq', files=SEQ_TOP, expect='differ'),
    'fault_ing': dict(patch='tests/cases/mutant_fault_ing.patch', module='ing_stream',
                      top='fp_ing', files=ING, expect='differ'),
    'fault_lane': dict(patch='tests/cases/mutant_fault_lane.patch', module='lane_mac',
                       top='fp_lane', files=LANE, params={'LANE': 12}, expect='differ'),
    'fault_mich': dict(patch='tests/cases/mutant_fault_mich.patch', module='mem_sram256x32',
                       top='fp_mich_wrap', files=MICH_WRAP, expect='differ'),
    'fault_mich_rule': dict(property=True, patch='tests/cases/mutant_fault_mich_rule.patch',
                            top='fp_mich_rule', files=MICH_RULE, expect='differ'),
    'fault_refh': dict(patch='tests/cases/mutant_fault_refh.patch', module='hist_sequencer',
                       top='fp_refh', files=REFH, expect='differ', open=True),
    'fault_refh_memory': dict(property=True, patch='tests/cases/mutant_fault_refh_memory.patch',
                              top='fp_refh_mem', files=REFH_MEM, expect='differ', group='14'),
    'fault_refh_pair': dict(property=True, patch='tests/cases/mutant_fault_refh_pair.patch',
                            module='ing_stream', side='fp_refh_side', top='fp_refh_pair',
                            files=REFH_PAIR, expect='differ', group='14'),
}

PDR_SECONDS = 120
IND_FRAMES = 40
BMC_FRAMES = 60

# The miter of the two copies, or the one copy of a property, with every register, latch and
# memory bit at 0 in the first step. clk2fflogic gives the clock, the clock gates' latches and
# the asynchronous resets their own events between the steps of the solver's global clock.
SCRIPT = """read_verilog -formal fp_clock.v
read_slang --ignore-assertions {params} {read}
proc
memory -nomap
{build}
memory_map
opt_clean
setundef -zero -init
clk2fflogic
setundef -zero -init
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map miter.aim miter.aig
"""


def rename(text, old, new):
    return re.sub(r'\b%s\b' % re.escape(old), new, text)


def source(proof, name):
    """A source file of the proof: from its root (a patched copy) where the copy has it."""
    if 'root' in proof:
        copy = ROOT / proof['root'] / name
        if not (ROOT / proof['root']).is_dir():
            sys.exit(f"{proof['root']}: no such folder (make eco1-src or eco2-src writes it)")
        if copy.exists():
            return copy
    return ROOT / name


def apply_patch(proof, work):
    patch = (ROOT / proof['patch']).read_text()
    target = re.search(r'^\+\+\+ b/(\S+)', patch, re.M).group(1)
    copy = work / 'patched' / target
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(source(proof, target), copy)
    subprocess.run(['patch', '-s', '-p1', '-d', str(work / 'patched'), '-i', str(ROOT / proof['patch'])],
                   check=True)
    mutated = copy.read_text()
    if mutated == source(proof, target).read_text():
        sys.exit(f"{proof['patch']}: the patch changes nothing")
    return target, mutated


def prepare(name, proof, out):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    src = work / 'src'
    (work / 'patched').mkdir(parents=True)
    src.mkdir()

    # Sources, copied outside the tree
    files = []
    shutil.copy(ROOT / 'tests/formal/fp_clock.v', src / 'fp_clock.v')
    for f in CELLS + proof['files']:
        shutil.copy(source(proof, f), src / pathlib.Path(f).name)
        files.append(pathlib.Path(f).name)

    # The patched module as NAME_mut, in a copy of the top that is TOP_mut
    top = proof['top']
    if proof.get('property') and 'side' in proof:
        target, mutated = apply_patch(proof, work)
        module, side = proof['module'], proof['side']
        (src / f'{module}_mut.sv').write_text(rename(mutated, module, f'{module}_mut'))
        text = rename(rename((src / f'{side}.sv').read_text(), side, f'{side}_mut'), module, f'{module}_mut')
        (src / f'{side}_mut.sv').write_text(text)
        files += [f'{module}_mut.sv', f'{side}_mut.sv']
    if proof.get('property'):
        if 'patch' in proof and 'side' not in proof:
            target, mutated = apply_patch(proof, work)
            (src / pathlib.Path(target).name).write_text(mutated)
        read = f"--top {top} {' '.join(files)}"
        build = f'hierarchy -top {top}\nflatten'
    else:
        target, mutated = apply_patch(proof, work)
        module = proof['module']
        (src / f'{module}_mut.sv').write_text(rename(mutated, module, f'{module}_mut'))
        files.append(f'{module}_mut.sv')
        if top != module:
            harness = src / f'{top}.sv'
            text = rename(rename(harness.read_text(), top, f'{top}_mut'), module, f'{module}_mut')
            (src / f'{top}_mut.sv').write_text(text)
            files.append(f'{top}_mut.sv')
        read = f"--top {top} --top {top}_mut {' '.join(files)}"
        build = f'miter -equiv -flatten {top} {top}_mut miter\nhierarchy -top miter'

    params = ' '.join(f'-G {k}={v}' for k, v in proof.get('params', {}).items())
    (src / 'miter.ys').write_text(SCRIPT.format(params=params, read=read, build=build))
    return work, src


def abc(folder, commands, timeout):
    try:
        result = subprocess.run(['yosys-abc', '-c', commands], cwd=folder, capture_output=True,
                                text=True, timeout=timeout)
        return result.stdout + result.stderr
    except subprocess.TimeoutExpired as exc:
        partial = exc.stdout.decode() if isinstance(exc.stdout, bytes) else (exc.stdout or '')
        return partial + f'\nTIMEOUT after {timeout} s\n'


def run(name, proof, out, timeout):
    start = time.time()
    work, src = prepare(name, proof, out)
    log = work / 'yosys.log'
    with open(log, 'w') as f:
        status = subprocess.run(['yosys', '-q', '-l', str(log), 'miter.ys'], cwd=src,
                                stdout=f, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (src / 'miter.aig').exists():
        return 'error', f'the miter was not built, see {log}', time.time() - start
    built = time.time() - start

    # dprove, then k-induction on the miter that dprove leaves reduced (sm01.aig): the inductive
    # step and the base case to at least the same depth
    text = abc(src, f'read_aiger miter.aig; print_stats; dprove -v -T {PDR_SECONDS}', timeout)
    stats = re.search(r'i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)', text)
    size = f'{stats.group(3)} latches, {stats.group(4)} ANDs' if stats else 'size unknown'
    if re.search(r'^Networks are equivalent', text, re.M):
        verdict, how = 'equal', 'dprove'
    elif re.search(r'^Networks are not equivalent', text, re.M | re.I):
        verdict, how = 'differ', 'dprove'
        frame = re.search(r'was asserted in frame (\d+)', text)
        if frame:
            how += f', counterexample at step {frame.group(1)}'
    elif (src / 'sm01.aig').exists():
        step = abc(src, f'read_aiger sm01.aig; print_stats; ind -v -F {IND_FRAMES}', timeout)
        base = abc(src, f'read_aiger sm01.aig; bmc3 -v -F {BMC_FRAMES}', timeout)
        text += '\n==== k-induction on sm01.aig, inductive step\n' + step
        text += '\n==== k-induction on sm01.aig, base case\n' + base
        depth = re.search(r'Completed (\d+) iterations', step)
        inductive = depth and re.search(r'^Networks are equivalent', step, re.M)
        clean = re.search(r'No output asserted in (\d+) frames', base)
        failed = re.search(r'was asserted in frame (\d+)', base)
        if failed:
            verdict, how = 'differ', f'bmc3 on the reduced miter, counterexample at step {failed.group(1)}'
        elif inductive and clean and int(clean.group(1)) >= int(depth.group(1)):
            verdict = 'equal'
            how = (f'dprove undecided, its reduced miter {depth.group(1)}-inductive '
                   f'with the base case clean to {clean.group(1)} steps')
        elif proof.get('pdr'):
            # PDR alone on the reduced miter, for as long as the proof allows
            more = abc(src, f"read_aiger sm01.aig; print_stats; pdr -v -T {proof['pdr']}", timeout + proof['pdr'])
            text += '\n==== PDR on sm01.aig\n' + more
            if re.search(r'^Property proved', more, re.M):
                verdict, how = 'equal', f'dprove and k-induction undecided, PDR on the reduced miter proves it'
            elif re.search(r'was asserted in frame (\d+)', more):
                verdict, how = 'differ', 'PDR on the reduced miter finds a counterexample'
            else:
                verdict, how = 'undecided', 'dprove, k-induction and PDR undecided'
        else:
            verdict, how = 'undecided', 'dprove and k-induction undecided'
    else:
        verdict, how = 'undecided', 'dprove undecided'
    (work / 'abc.log').write_text(text)
    return verdict, f'{size}; {how}; miter built in {built:.0f} s', time.time() - start


def main():
    parser = argparse.ArgumentParser(description='Equivalence proofs of the mutant survivors')
    parser.add_argument('--out', default=str(ROOT / 'build' / 'formal'))
    parser.add_argument('--timeout', type=int, default=900, help='seconds for each solver run')
    parser.add_argument('-j', type=int, default=4, help='proofs that run side by side')
    parser.add_argument('--group', help='run the proofs of this group')
    parser.add_argument('names', nargs='*', help='proofs to run; those of no group, not open, by default')
    args = parser.parse_args()
    if args.group:
        names = [name for name, proof in PROOFS.items() if proof.get('group') == args.group]
    else:
        names = args.names or [name for name, proof in PROOFS.items()
                               if not proof.get('open') and not proof.get('group')]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.j) as pool:
        futures = {name: pool.submit(run, name, PROOFS[name], out, args.timeout) for name in names}

    passed = failed = 0
    for name in names:
        proof = PROOFS[name]
        verdict, detail, seconds = futures[name].result()
        ok = verdict == proof['expect']
        if proof.get('property'):
            word = {'equal': 'holds', 'differ': 'fails'}.get(verdict, verdict)
            wanted = {'equal': 'holds', 'differ': 'fails'}[proof['expect']]
        else:
            word = {'equal': 'equal', 'differ': 'not equal'}.get(verdict, verdict)
            wanted = {'equal': 'equal', 'differ': 'not equal'}[proof['expect']]
        print(f"{'PASS' if ok else 'FAIL'} {name}: {word}, expected {wanted} ({detail}; {seconds:.0f} s)",
              flush=True)
        passed += ok
        failed += not ok
    print(f'mutant-proofs: {time.time() - start:.0f} s with {args.j} side by side')
    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
