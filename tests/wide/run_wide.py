#!/usr/bin/env python3
"""The system testbench's runs, as design.json lists them for sign-off, on a build of the chip with more lanes.
Cases left out of the width are dropped from their runs; a run left with no case is reported, not run. Every
run must end with BENCH PASS; a run that times out, crashes or prints no verdict fails."""

import argparse
import json
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--binary', required=True)
parser.add_argument('--cases', required=True, help='folder of the cases written for this width')
parser.add_argument('--skip', default='', help='cases left out, with commas between them')
parser.add_argument('--out', required=True, help='folder of the logs')
parser.add_argument('--seed', default='1')
parser.add_argument('--timeout', type=int, default=1200)
options = parser.parse_args()

skipped = set(name for name in options.skip.split(',') if name)
design = json.load(open('design.json'))
runs = design['bench']['plusargs']
if not runs:
    sys.exit('run_wide: design.json lists no bench run')

failed = 0
lines = []
for number, plusargs in enumerate(runs, 1):
    words = plusargs.split()
    tests = [word for word in words if word.startswith('+test=')]
    if len(tests) != 1:
        sys.exit('run_wide: no single +test in %r' % plusargs)
    names = tests[0][len('+test='):].split(',')
    kept = [name for name in names if name not in skipped]
    left_out = [name for name in names if name in skipped]
    if not kept:
        lines.append('run %2d  not run: every case left out (%s)' % (number, ', '.join(left_out)))
        continue
    arguments = ['+test=' + ','.join(kept)]
    arguments += [word for word in words if not word.startswith('+test=') and not word.startswith('+cases=')]
    arguments += ['+cases=' + options.cases, '+verilator+seed+' + options.seed]
    log = '%s/run%02d.log' % (options.out, number)
    try:
        with open(log, 'w') as handle:
            status = subprocess.run([options.binary] + arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        status = 'timeout'
    text = open(log).read()
    verdict = re.findall(r'^BENCH (PASS|FAIL)$', text, re.M)
    summary = re.findall(r'^RUN .*$', text, re.M)
    passed = status == 0 and verdict == ['PASS'] and '%Error' not in text and len(summary) == 1
    failed += not passed
    line = 'run %2d  %s  %s' % (number, 'passed' if passed else 'FAILED (exit %s, verdict %s)' % (status, verdict or 'none'),
                                summary[0] if summary else 'no RUN line')
    if left_out:
        line += '  [left out: %s]' % ', '.join(left_out)
    lines.append(line)
    if not passed:
        lines.extend('    ' + text_line for text_line in text.splitlines()[-15:])

print('\n'.join(lines))
print('%d of %d runs failed' % (failed, len(runs)) if failed else 'every run passed')
sys.exit(1 if failed else 0)
