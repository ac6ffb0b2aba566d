"""Fails unless every flat timing report of the refiner has non-negative setup and hold slack and meets the partition budgets."""

import pathlib
import re
import sys

POSITIONS = ['u_correlator_%d' % position for position in range(4)]
BUDGET_HEADER = re.compile(r'PARTITION BUDGETS mode (\S+) corner (\S+)$')
BUDGET_COLUMNS = ['group', 'check', 'limit'] + POSITIONS + ['verdict']
GROUPS = {'broadcast_in', 'broadcast_through', 'return_out', 'return_through', 'ring_in', 'ring_next',
          'ring_back_through', 'scan_in', 'scan_next', 'scan_back_through', 'clk_out', 'ring_clk_out',
          'rst_n', 'ring_rst_n'}


def number(text):
    return None if text == '--' else float(text)


def read_budgets(path, lines, mode, corner):
    """Rows of the budget table, judged again from their values and limits."""
    starts = [index for index, line in enumerate(lines) if line.startswith('PARTITION BUDGETS')]
    if len(starts) != 1:
        sys.exit('flat timing: %s has %d budget tables, not one' % (path, len(starts)))
    header = BUDGET_HEADER.match(lines[starts[0]])
    if not header or header.groups() != (mode, corner):
        sys.exit('flat timing: %s: budget table of another mode or corner: %s' % (path, lines[starts[0]]))
    if lines[starts[0] + 1].split() != BUDGET_COLUMNS:
        sys.exit('flat timing: %s: unexpected budget columns: %s' % (path, lines[starts[0] + 1]))
    rows = []
    for line in lines[starts[0] + 2:]:
        if line == 'END PARTITION BUDGETS':
            break
        fields = line.split()
        if len(fields) != len(BUDGET_COLUMNS):
            sys.exit('flat timing: %s: unreadable budget row: %s' % (path, line))
        group, check, limit, *values, stated = fields
        try:
            limit = number(limit)
            values = [number(value) for value in values]
        except ValueError:
            sys.exit('flat timing: %s: unreadable budget row: %s' % (path, line))
        if check == 'ref':
            continue
        if check not in ('max', 'min') or group not in GROUPS:
            sys.exit('flat timing: %s: unknown budget row: %s' % (path, line))
        missed = []
        if limit is not None:
            for position, value in zip(POSITIONS, values):
                if value is not None and (value > limit if check == 'max' else value < limit):
                    missed.append((position, value))
        rows.append((group, check, limit, values, missed, stated))
    else:
        sys.exit('flat timing: %s: budget table has no end' % path)
    found = {row[0] for row in rows}
    if found != GROUPS:
        sys.exit('flat timing: %s: budget table lacks %s' % (path, ', '.join(sorted(GROUPS - found))))
    for group, check, limit, values, missed, stated in rows:
        if bool(missed) != stated.startswith('miss'):
            sys.exit('flat timing: %s: %s %s says %s against its own figures' % (path, group, check, stated))
    return rows


expected = {(mode, corner) for mode in ('func', 'shift', 'capture') for corner in ('slow', 'fast')}
found = {}
budgets = {}
references = {}
port_slacks = {}
for path in sys.argv[1:]:
    lines = pathlib.Path(path).read_text().splitlines()
    match = re.fullmatch(r'mode (\S+) corner (\S+) setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)',
                         lines[0] if lines else '')
    if not match:
        sys.exit('flat timing: unreadable report %s' % path)
    mode, corner, *figures = match.groups()
    found[(mode, corner)] = [float(value) for value in figures]
    reference = re.fullmatch(r'port_reference (top|all) clk top (\S+) all (\S+) ring_clk top (\S+) all (\S+)',
                             lines[1] if len(lines) > 1 else '')
    if not reference:
        sys.exit('flat timing: %s has no port reference line' % path)
    references[(mode, corner)] = reference.groups()
    ports = re.fullmatch(r'port_slack inputs setup (\S+) hold (\S+) outputs setup (\S+) hold (\S+)',
                         lines[2] if len(lines) > 2 else '')
    if not ports:
        sys.exit('flat timing: %s has no port slack line' % path)
    port_slacks[(mode, corner)] = ports.groups()
    budgets[(mode, corner)] = read_budgets(path, lines, mode, corner)

missing = expected - set(found)
if missing:
    sys.exit('flat timing: no report for %s' % ', '.join('%s/%s' % key for key in sorted(missing)))

# The top's ports count from one of two mean arrivals: the top's own
# registers (top) or every register of the flat netlist (all).
print('port reference, mean clock arrival in ns: top own / all registers')
for (mode, corner), (kind, clk_top, clk_all, ring_top, ring_all) in sorted(references.items()):
    print('%s %s: %s; clk %s / %s, ring_clk %s / %s' % (mode, corner, kind, clk_top, clk_all, ring_top, ring_all))
print()
print("worst slack of the top's ports in ns: inputs setup, hold; outputs setup, hold")
for (mode, corner), slacks in sorted(port_slacks.items()):
    print('%s %s: %s' % (mode, corner, ' '.join(slacks)))
print()

failed = 0
for (mode, corner), (setup, setup_tns, hold, hold_tns) in sorted(found.items()):
    verdict = 'pass' if setup >= 0 and hold >= 0 else 'fail'
    failed += verdict == 'fail'
    print('%s flat %s %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)'
          % (verdict, mode, corner, setup, setup_tns, hold, hold_tns))

# PARTITION BUDGETS
print()
print('partition budgets in ns, outside delay at each instance (max: at most the limit, min: at least)')
for (mode, corner), rows in sorted(budgets.items()):
    print()
    print('%s %s' % (mode, corner))
    print('%-18s %-5s %7s %s  %s' % ('group', 'check', 'limit', ' '.join('%14s' % name for name in POSITIONS),
                                     'verdict'))
    for group, check, limit, values, missed, stated in rows:
        shown = ['--' if value is None else '%.3f' % value for value in values]
        verdict = 'miss' if missed else ('pass' if limit is not None else '--')
        print('%-18s %-5s %7s %s  %s' % (group, check, '--' if limit is None else '%.3f' % limit,
                                         ' '.join('%14s' % value for value in shown), verdict))
print()
for (mode, corner), rows in sorted(budgets.items()):
    misses = ['%s %s %.3f: %s' % (group, check, limit, ', '.join('%s %.3f' % item for item in missed))
              for group, check, limit, values, missed, stated in rows if missed]
    checked = sum(1 for row in rows if row[2] is not None)
    verdict = 'fail' if misses else 'pass'
    failed += verdict == 'fail'
    print('%s budgets %s %s: %d of %d rows met' % (verdict, mode, corner, checked - len(misses), checked))
    for miss in misses:
        print('  miss %s' % miss)

total = len(found) + len(budgets)
print('%d passed, %d failed' % (total - failed, failed))
sys.exit(1 if failed else 0)
