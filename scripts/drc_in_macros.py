"""Fails unless every marker of a DRC report lies inside an instance of the kit's
macros, wherever they sit in the hierarchy, and names the rules so placed."""

import re
import sys

import klayout.db as db

if len(sys.argv) < 3:
    sys.exit('usage: drc_in_macros.py GDS REPORT.lyrdb [MACRO_PREFIX]')
gds, report = sys.argv[1], sys.argv[2]
prefix = sys.argv[3] if len(sys.argv) > 3 else 'RM_IHPSG13_1P_'

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
boxes = []
iterator = top.begin_instances_rec()
while not iterator.at_end():
    cell = layout.cell(iterator.inst_cell().cell_index())
    if cell.name.startswith(prefix) and not layout.cell(iterator.cell().cell_index()).name.startswith(prefix):
        trans = iterator.dtrans() * iterator.inst_dtrans()
        boxes.append(cell.dbbox().transformed(trans))
    iterator.next()
if not boxes:
    sys.exit('no instance of %s* in %s' % (prefix, gds))

text = open(report).read()
markers = re.findall(r"<category>'?([^<']*)'?</category>.*?<values>\s*<value>([^<]*)</value>", text, re.S)
if not markers and '<item>' in text:
    sys.exit('markers in %s could not be read' % report)
outside = {}
inside = {}
for rule, value in markers:
    numbers = [float(x) for x in re.findall(r'-?\d+(?:\.\d+)?', value)]
    if len(numbers) < 2:
        sys.exit('unreadable marker of %s: %s' % (rule, value))
    point = db.DPoint(numbers[0], numbers[1])
    target = inside if any(box.contains(point) for box in boxes) else outside
    target[rule] = target.get(rule, 0) + 1

for rule, count in sorted(inside.items()):
    print('inside a kit macro: %s %d' % (rule, count))
for rule, count in sorted(outside.items()):
    print('outside the kit macros: %s %d' % (rule, count))
print('%d passed, %d failed' % (sum(inside.values()), sum(outside.values())))
sys.exit(1 if outside else 0)
