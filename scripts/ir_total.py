"""Sums the static IR drop of the top and of its correlator, which add up, against the 3% of each rail."""

import argparse
import json
import sys

LIMIT_PCT = 3.0
parser = argparse.ArgumentParser()
parser.add_argument('--top', default='build/signoff/refiner/report.json', help="the top's sign-off report")
parser.add_argument('--correlator', default='build/signoff/correlator/report.json')
arguments = parser.parse_args()
levels = {'refiner': arguments.top, 'correlator': arguments.correlator}

total = 0.0
for level, path in levels.items():
    try:
        with open(path) as report:
            figures = json.load(report)['figures']
    except (OSError, ValueError, KeyError) as error:
        sys.exit('IR drop: no sign-off figures for %s (%s)' % (level, error))
    if 'ir_drop_pct' not in figures:
        sys.exit('IR drop: %s has no ir_drop_pct; its ir check did not run' % path)
    print('%-10s %.3f%%' % (level, figures['ir_drop_pct']))
    total += figures['ir_drop_pct']

verdict = 'pass' if total <= LIMIT_PCT else 'fail'
print('%s IR drop of both levels: %.3f%% against %.1f%%' % (verdict, total, LIMIT_PCT))
sys.exit(0 if verdict == 'pass' else 1)
