#!/usr/bin/env python3
# Deliberate test bug: a dropped arc in the timing models

import os
import sys

design = os.environ.get("IFD_DESIGN", "ifd")
folder = sys.argv[1] if len(sys.argv) > 1 else f"build/{design}/views"
pin, arc = 'pin("evt_tready")', "timing_type : hold_rising;"


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces")


for corner in ("slow", "fast"):
    path = f"{folder}/{design}_{corner}.lib"
    with open(path) as file:
        text = file.read()

    # Find the hold group inside the pin
    pin_start = text.index(pin)
    pin_end = group_end(text, pin_start)
    timing = pin_start
    while True:
        timing = text.find("timing()", timing + 1, pin_end)
        if timing < 0:
            sys.exit(f"no hold arc of evt_tready in {path}")
        end = group_end(text, timing)
        if arc in text[timing:end]:
            break

    # Cut it out, with its indent and line end
    line_start = text.rindex("\n", 0, timing) + 1
    with open(path, "w") as file:
        file.write(text[:line_start] + text[end:].lstrip(" ").removeprefix("\n"))
    print(f"Dropped the hold arc of evt_tready from {path}")
