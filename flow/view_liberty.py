"""Tidy a timing model from write_timing_model for hand-off, in place."""

import re
import sys

path = sys.argv[1]
text = open(path).read()

# The kit's Liberty files have no supply pins, so the supplies stay in the LEF alone.
for supply in ("VDD", "VSS"):
    pattern = re.compile(r'^    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n' % supply, re.M)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"{path}: found {count} supply pins {supply}")

# The writer leaves the cell's area without its semicolon.
text, count = re.subn(r"^(    area : [0-9.]+) *$", r"\1;", text, flags=re.M)
if count != 1:
    sys.exit(f"{path}: found {count} area lines without a semicolon")

open(path, "w").write(text)
