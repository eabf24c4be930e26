#!/usr/bin/env python3
import json
import os
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(source))


def moved(path):
    for top in ('rtl/', 'tb/', 'tests/'):
        if path.startswith(top):
            return f'{folder}/{path}'
    return path


design['files'] = [moved(path) for path in design['files']]
# the patch's synthesis boundary, after the package
if os.path.exists(f'{folder}/rtl/oc_eco_cut.sv'):
    design['files'].insert(design['files'].index(f'{folder}/rtl/oc_pkg.sv') + 1, f'{folder}/rtl/oc_eco_cut.sv')
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['data'] = [moved(path) for path in bench['data']]
bench['plusargs'].append('+test=stale')
bench['seconds'] += 4
json.dump(design, sys.stdout, indent=2)
print()
