# Largest difference of each arc figure between two folders of timing models, by mode and corner
#
#   python3 tests/views/model_difference.py CHOSEN OTHER
#
# Prints one line a mode and corner, then 'WORST mode corner' for the pair that differs most.
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_views import model_figures, parse_liberty  # noqa: E402

chosen, other = sys.argv[1:3]
worst = None
for mode in ("func", "shift"):
    for corner in ("slow", "typ", "fast"):
        name = f"jsf_{mode}_{corner}.lib"
        figures = []
        for folder in (chosen, other):
            library = parse_liberty(open(os.path.join(folder, name)).read())
            cell = [group for group in library.groups if group.kind == "cell"][0]
            figures.append(model_figures(cell))
        common = set(figures[0]) & set(figures[1])
        if not common or set(figures[0]) != set(figures[1]):
            sys.exit(f"{name}: the two models have different arcs")
        difference, arc = max((abs(figures[1][key] - figures[0][key]), key) for key in common)
        print(f"{mode:5s} {corner:4s} {len(common)} arcs, largest difference {difference:.4f} ns at {' '.join(arc)}")
        if worst is None or difference > worst[0]:
            worst = (difference, mode, corner)
print(f"WORST {worst[1]} {worst[2]} {worst[0]:.4f}")
