#!/usr/bin/env python3
# deliberate test bug for the scan shift simulation
# Swaps cells 5 and 7 of chain 3 in the chain list, so the list no longer
# gives the order of the routed netlist. Both are odd positions, so the
# list stays consistent and only the simulation can see the swap. Takes the
# build folder, build/ifd unless given.

import os
import sys
from pathlib import Path

build = sys.argv[1] if len(sys.argv) > 1 else "build/ifd"
path = Path(build) / "reports" / "3_place_scan_chains.txt"
times = path.stat()
lines = path.read_text().splitlines(keepends=True)

# Find the two cells of chain 3
chain = None
found = {}
for number, line in enumerate(lines):
    words = line.split()
    if words[0] == "chain":
        chain = int(words[1])
    elif chain == 3 and words[0] == "cell" and words[1] in ("5", "7"):
        found[words[1]] = (number, words)
if len(found) != 2:
    raise SystemExit("cells 5 and 7 of chain 3 not found")

# Swap their names
(first, first_words), (second, second_words) = found["5"], found["7"]
first_words[2], second_words[2] = second_words[2], first_words[2]
lines[first] = " ".join(first_words) + "\n"
lines[second] = " ".join(second_words) + "\n"
path.write_text("".join(lines))

# Keep the old time stamp, because the shift check refuses a chain list newer than its database
os.utime(path, (times.st_atime, times.st_mtime))
print(f"planted: cells 5 and 7 of chain 3 swapped in {path}")
print(lines[first] + lines[second], end="")
