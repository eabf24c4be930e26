#!/usr/bin/env python3
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip('/')
design = json.load(open(source))


def moved(path):
    for top in ('rtl/', 'tb/', 'tests/'):
        if path.startswith(top):
            return f'{folder}/{path}'
    return path


design['files'] = [moved(path) for path in design['files']]
bench = design['bench']
bench['files'] = [moved(path) for path in bench['files']]
bench['data'] = [moved(path) for path in bench['data']]
bench['plusargs'].append('+test=stale')
bench['seconds'] += 4
json.dump(design, sys.stdout, indent=2)
print()
