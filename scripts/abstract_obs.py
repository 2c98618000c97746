#!/usr/bin/env python3
# ==========================================================================
# abstract_obs.py : abstract LEF obstructions outside the keep-out
# ==========================================================================

"""Rewrite the OBS section of the block's abstract LEF in place.

    scripts/abstract_obs.py LEF CONFIG

The flow's abstract obstructs the whole outline on every layer. The block
draws nothing in the monitor keep-out and nothing on TopMetal2
(doc/integration.rst, section 6), so Metal1 to TopMetal1 are obstructed
over the outline less the keep-out, and TopMetal2 is left to the chip.
DIE_AREA and KEEPOUT_AREA are read from CONFIG (flow/config.mk).
"""

import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    sys.exit(f"abstract_obs: {message}")


def area(config, name):
    match = re.search(rf"^export\s+{name}\s*=\s*([\d.\s]+)$", config, re.M)
    if not match or len(match.group(1).split()) != 4:
        fail(f"{name} not found in the configuration")
    return [float(value) for value in match.group(1).split()]


def main():
    if len(sys.argv) != 3:
        fail("usage: abstract_obs.py LEF CONFIG")
    lef_path, config_path = sys.argv[1:]
    lef = open(lef_path).read()
    config = open(config_path).read()

    die_x0, die_y0, die_x1, die_y1 = area(config, "DIE_AREA")
    keep_x0, keep_y0, keep_x1, keep_y1 = area(config, "KEEPOUT_AREA")
    if (keep_x1, keep_y1) != (die_x1, die_y1):
        fail("the keep-out is not in the north-east corner of the outline")

    # Outline less the keep-out: the part west of it, and the part below it
    rects = [
        (die_x0, die_y0, keep_x0, die_y1),
        (keep_x0, die_y0, die_x1, keep_y0),
    ]

    sections = re.findall(r"^  OBS\n.*?^  END\n", lef, re.M | re.S)
    if len(sections) != 1:
        fail(f"expected one OBS section in {lef_path}, found {len(sections)}")
    whole = f"RECT  {die_x0:g} {die_y0:g} {die_x1:g} {die_y1:g} ;"
    if sections[0].count("LAYER") != sections[0].count(whole):
        fail("the OBS section holds more than the whole outline per layer")

    lines = ["  OBS"]
    for layer in LAYERS:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in rects]
    lines.append("  END")
    open(lef_path, "w").write(lef.replace(sections[0], "\n".join(lines) + "\n"))


if __name__ == "__main__":
    main()
