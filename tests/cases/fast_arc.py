#!/usr/bin/env python3
"""Fault case of the views check: one clock-to-output arc made faster.

Usage: fast_arc.py SOURCE.lib TARGET.lib PIN PS

Copies a Liberty view and takes PS picoseconds off every value of the cell_rise and cell_fall
tables of PIN's rising_edge arc (the view's time unit is read from the file). Fails unless it
changed exactly one arc.
"""

import re
import sys

source, target, pin, picoseconds = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit("no time_unit in %s" % source)
step = picoseconds if unit.group(1) == "ps" else picoseconds / 1000.0

lines = text.split("\n")
in_pin = False
depth = 0
timing_type = None
in_table = False
changed_arcs = 0
changed_values = 0
for index, line in enumerate(lines):
    if not in_pin:
        if re.match(r'\s*pin\("?%s"?\)\s*\{' % re.escape(pin), line):
            in_pin = True
            depth = 1
            arc_counted = False
        continue
    depth += line.count("{") - line.count("}")
    if depth <= 0:
        in_pin = False
        continue
    found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
    if found:
        timing_type = found.group(1)
        arc_counted = False
    if re.match(r"\s*(cell_rise|cell_fall)\(", line):
        in_table = timing_type == "rising_edge"
    if in_table and re.match(r"\s*values\(", line):
        def faster(match):
            global changed_values
            changed_values += 1
            return "%.5f" % (float(match.group(0)) - step)
        lines[index] = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", faster, line)
        in_table = False
        if not arc_counted:
            changed_arcs += 1
            arc_counted = True

if changed_arcs != 1 or not changed_values:
    sys.exit("%s: %d rising_edge arcs of %s changed, one expected" % (source, changed_arcs, pin))
open(target, "w").write("\n".join(lines))
print("%s: %d values of the rising_edge arc of %s made %.1f ps faster" % (target, changed_values, pin, picoseconds))
