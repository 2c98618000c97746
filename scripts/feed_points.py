#!/usr/bin/env python3
# ==========================================================================
# feed_points.py : IR-drop feed points at the chip's strap crossings
# ==========================================================================

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

DATABASE = "build/flow/base/results/ihp-sg13g2/megrim_dbf/base/6_final.odb"
OUTPUT   = "signoff/megrim_dbf.sources.toml"
CONFIG   = "flow/config.mk"

STRAP_LAYER = "TopMetal1"
NETS        = ("VDD", "VSS")

# Chip TopMetal2 straps, centre lines in block coordinates (um)
CHIP_PITCH  = 100.0
CHIP_OFFSET = {"VDD": 50.0, "VSS": 100.0}

RULE = "# " + "=" * 74

DUMP = """
read_db {database}
set block [ord::get_db_block]
set units [expr {{double([$block getDbUnitsPerMicron])}}]
foreach name {{{nets}}} {{
    set net [$block findNet $name]
    if {{$net eq "NULL"}} continue
    foreach swire [$net getSWires] {{
        foreach box [$swire getWires] {{
            if {{[$box isVia] || [[$box getTechLayer] getName] ne "{layer}"}} continue
            puts [format "strap %s %.4f %.4f %.4f %.4f" $name \\
                [expr {{[$box xMin] / $units}}] [expr {{[$box yMin] / $units}}] \\
                [expr {{[$box xMax] / $units}}] [expr {{[$box yMax] / $units}}]]
        }}
    }}
}}
"""


def read_straps(database):
    """Vertical straps of each net on the strap layer, as (x0, y0, x1, y1)."""
    script = DUMP.format(database=database, nets=" ".join(NETS), layer=STRAP_LAYER)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", handle.name],
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"feed_points: openroad failed on {database}\n{result.stdout}{result.stderr}")

    straps = {net: [] for net in NETS}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "strap":
            x0, y0, x1, y1 = (float(word) for word in words[2:])
            if y1 - y0 > x1 - x0:
                straps[words[1]].append((x0, y0, x1, y1))
    return straps


def read_keepout(config):
    match = re.search(r"^\s*export\s+KEEPOUT_AREA\s*=\s*(.+)$", config.read_text(), re.MULTILINE)
    if not match:
        sys.exit(f"feed_points: no KEEPOUT_AREA in {config}")
    return tuple(float(word) for word in match.group(1).split())


def crossings(straps, net, keepout):
    """One point on every strap of the net at each chip strap of the net."""
    x_low, y_low, x_high, y_high = keepout
    points = []
    for x0, y0, x1, y1 in sorted(straps):
        x = round((x0 + x1) / 2, 3)
        y = CHIP_OFFSET[net]
        while y <= y1:
            inside_keepout = x_low <= x <= x_high and y_low <= y <= y_high
            if y >= y0 and not inside_keepout:
                points.append((x, round(y, 3)))
            y += CHIP_PITCH
    return points


def main():
    parser = argparse.ArgumentParser(description="Writes the IR-drop feed points of megrim_dbf.")
    parser.add_argument("--odb", default=DATABASE, help="database with the power grid")
    parser.add_argument("--out", default=OUTPUT)
    arguments = parser.parse_args()

    database = pathlib.Path(arguments.odb)
    if not database.is_absolute():
        database = ROOT / database
    if not database.is_file():
        sys.exit(f"feed_points: cannot read {database}")

    keepout = read_keepout(ROOT / CONFIG)
    straps = read_straps(database)

    lines = [
        RULE,
        "# megrim_dbf.sources.toml : IR feed points, from scripts/feed_points.py",
        RULE,
        "",
        f"# Written from {arguments.odb}. Run the generator again after a",
        "# change of the power grid.",
        "",
        "[power]",
    ]
    for net in NETS:
        points = crossings(straps[net], net, keepout)
        if not points:
            sys.exit(f"feed_points: no {STRAP_LAYER} strap of {net} crosses a chip strap")
        print(f"{net}: {len(straps[net])} straps, {len(points)} feed points")
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{STRAP_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")

    output = pathlib.Path(arguments.out)
    if not output.is_absolute():
        output = ROOT / output
    output.write_text("\n".join(lines) + "\n")
    print(f"wrote {output}")


if __name__ == "__main__":
    main()
