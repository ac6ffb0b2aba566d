"""Fails unless every flat timing report of the refiner has non-negative setup and hold slack."""

import pathlib
import re
import sys

expected = {(mode, corner) for mode in ('func', 'shift') for corner in ('slow', 'fast')}
found = {}
for path in sys.argv[1:]:
    first = pathlib.Path(path).read_text().splitlines()[:1]
    match = re.fullmatch(r'mode (\S+) corner (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)',
                         first[0] if first else '')
    if not match:
        sys.exit('flat timing: unreadable report %s' % path)
    mode, corner, *figures = match.groups()
    found[(mode, corner)] = [float(value) for value in figures]

missing = expected - set(found)
if missing:
    sys.exit('flat timing: no report for %s' % ', '.join('%s/%s' % key for key in sorted(missing)))

failed = 0
for (mode, corner), (setup, setup_tns, hold, hold_tns) in sorted(found.items()):
    verdict = 'pass' if setup >= 0 and hold >= 0 else 'fail'
    failed += verdict == 'fail'
    print('%s flat %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)'
          % (verdict, mode, corner, setup, setup_tns, hold, hold_tns))
print('%d passed, %d failed' % (len(found) - failed, failed))
sys.exit(1 if failed else 0)
