#!/usr/bin/env python3
"""Writes the design description of a patched copy with its paths from the project's root."""

import json
import sys

description, prefix = sys.argv[1], sys.argv[2].rstrip('/')
with open(description) as text:
    design = json.load(text)


def moved(path):
    return f'{prefix}/{path}'


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['inc'] = [moved(path) for path in bench['inc']]
bench['data'] = [moved(path) for path in bench['data']]

# The bench runs from the project's root and reads its cases from the copy.
cases = moved('tests/cases/')
bench['plusargs'] = [f'{run} +cases={cases}' for run in bench['plusargs']]
design['spec'] = moved(design['spec'])
design['model'] = moved(design['model'])
design['lineage']['documents'] = [moved(path) for path in design['lineage']['documents']]
json.dump(design, sys.stdout, indent=2)
print()
