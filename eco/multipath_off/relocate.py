#!/usr/bin/env python3
import json
import sys

description, copy = sys.argv[1], sys.argv[2].rstrip('/')
with open(description) as text:
    design = json.load(text)


def moved(path):
    return f'{copy}/{path}'


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['spec'] = moved(design['spec'])
design['model'] = moved(design['model'])
design['lineage']['documents'] = [moved(path) for path in design['lineage']['documents']]

# The locked testbench in tb/ runs as it is and reads its cases from the copy.
bench = design['bench']
bench['data'] = [moved(path) for path in bench['data']]
cases = moved('tests/cases/')
bench['plusargs'] = [f'{run} +cases={cases}' for run in bench['plusargs']]

json.dump(design, sys.stdout, indent=2)
print()
