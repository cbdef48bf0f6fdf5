#!/usr/bin/env python3
"""Bad input for the frozen pin check: a copy of a DEF with two south pins swapped."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
places = list(re.finditer(r"(- (quad_data\[\d+\]) \+ NET .*?\+ FIXED \( )(-?\d+ -?\d+)( \) \w+ ;)", text, re.S))
if len(places) < 2:
    sys.exit(f"{source}: fewer than two quad_data pins")
first, second = places[0], places[1]
swapped = (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)]
           + first.group(3) + text[second.end(3):])
open(target, "w").write(swapped)
print(f"{target}: {first.group(2)} and {second.group(2)} swapped")
