"""Points the patched copy's design.json at the copy's own RTL, model and bench files."""

import json
import os
import sys

folder = sys.argv[1]
path = os.path.join(folder, 'design.json')
design = json.load(open(path))


def inside(name):
    return os.path.join(folder, name)


design['files'] = [inside(name) for name in design['files']]
design['inc'] = [inside(name) for name in design['inc']]
design['model'] = inside(design['model'])
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = [inside(name) for name in bench[key]]
for name in design['files'] + bench['files'] + bench['data'] + [design['model']]:
    if not os.path.exists(name):
        raise SystemExit('FAIL  patched copy: %s is missing' % name)
json.dump(design, open(path, 'w'), indent=2)
open(path, 'a').write('\n')
print('patched copy: %s names %d RTL and %d bench files in %s' % (path, len(design['files']), len(bench['files']), folder))
