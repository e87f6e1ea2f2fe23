#!/usr/bin/env python3
# Deliberate test bug: a moved pin in the abstract

import os
import re
import sys

design = os.environ.get("IFD_DESIGN", "ifd")
path = sys.argv[1] if len(sys.argv) > 1 else f"build/{design}/views/{design}.lef"
first, second = "bin_tdata[5]", "bin_tdata[6]"

# Find the port shapes of both pins
with open(path) as file:
    lines = file.read().split("\n")


def rect_line(pin):
    start = lines.index(f"  PIN {pin}")
    for number in range(start, len(lines)):
        if re.match(r"\s*RECT\s", lines[number]):
            return number
        if lines[number].strip() == f"END {pin}":
            break
    sys.exit(f"no RECT for {pin} in {path}")


# Swap them and write the abstract back
a, b = rect_line(first), rect_line(second)
lines[a], lines[b] = lines[b], lines[a]
with open(path, "w") as file:
    file.write("\n".join(lines))
print(f"Swapped the shapes of {first} and {second} in {path}")
