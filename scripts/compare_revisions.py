#!/usr/bin/env python3
# ==========================================================================
# compare_revisions.py : base and flight figures in one table
# ==========================================================================

"""Write the comparison table of the run record from the sign-off reports,
the global-route logs and the floorplan check logs of both revisions.

    scripts/compare_revisions.py BASE_DIR FLIGHT_DIR SIGNOFF_BASE SIGNOFF_FLIGHT OUT

BASE_DIR and FLIGHT_DIR are flow work folders (build/flow/base), the
SIGNOFF_ arguments sign-off output folders. A missing file or figure stops
the script with an error.
"""

import json
import pathlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message):
    sys.exit(f"compare_revisions: {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path.read_text()


# Sign-off figures

def signoff_figures(folder):
    report = json.loads(read(pathlib.Path(folder) / "report.json"))
    figures = dict(report["figures"])
    figures["verdict"] = report["verdict"]
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([\d.]+) %", item["text"])
        if match and value:
            figures[f"ir_{match.group(1)}_pct"] = float(value.group(1))
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"recovery/func/(\w+)$", item["name"])
        if match:
            value = re.match(r"(-?[\d.]+) ns", item["text"])
            if not value:
                fail(f"the item {item['name']} is not parsed")
            figures[f"recovery_func_{match.group(1)}"] = float(value.group(1))
        match = re.match(r"setup/(\w+)/(\w+)$", item["name"])
        if match:
            key = f"{match.group(1)}_{match.group(2)}"
            figures[f"setup_status_{key}"] = item["status"]
            if item["status"] == "pass":
                figures[f"setup_tns_{key}"] = 0.0
            else:
                total = re.search(r"(\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all", item["text"])
                if not total:
                    fail(f"no endpoint count in the failing item {item['name']}")
                figures[f"setup_tns_{key}"] = -float(total.group(3))
                figures[f"setup_misses_{key}"] = int(total.group(1))
    return figures


# Global route: the last congestion report of the route stage

def route_figures(folder):
    logs = list(pathlib.Path(folder).glob("logs/*/*/*/5_1_grt.log"))
    if len(logs) != 1:
        fail(f"expected one 5_1_grt.log under {folder}, found {len(logs)}")
    text = read(logs[0])
    reports = text.split("Final congestion report:")
    if len(reports) < 2:
        fail(f"no congestion report in {logs[0]}")
    figures = {}
    table = reports[-1].split("\n\n")[0]
    for line in table.splitlines():
        fields = line.split()
        if len(fields) >= 8 and fields[0] in LAYERS + ["Total"]:
            figures[f"usage_{fields[0]}"] = float(fields[3].rstrip("%"))
            figures[f"overflow_{fields[0]}"] = int(fields[-1])
    if "overflow_Total" not in figures:
        fail(f"congestion report of {logs[0]} not parsed")
    return figures


# Utilization by doc/floorplan.rst, from the floorplan check

def floorplan_figures(folder):
    text = read(pathlib.Path(folder) / "checks" / "check_floorplan.log")
    match = re.search(r"^utilization ([\d.]+) \(cells (\d+) um2", text, re.M)
    if not match:
        fail(f"no utilization line in {folder}/checks/check_floorplan.log")
    return {"own_utilization": float(match.group(1)), "own_cell_area": int(match.group(2))}


def figures_of(flow_folder, signoff_folder):
    figures = signoff_figures(signoff_folder)
    figures.update(route_figures(flow_folder))
    figures.update(floorplan_figures(flow_folder))
    return figures


def value(figures, key, form):
    if key not in figures:
        fail(f"figure {key} missing")
    return form.format(figures[key])


def main():
    if len(sys.argv) != 6:
        fail("usage: compare_revisions.py BASE_DIR FLIGHT_DIR SIGNOFF_BASE SIGNOFF_FLIGHT OUT")
    base = figures_of(sys.argv[1], sys.argv[3])
    flight = figures_of(sys.argv[2], sys.argv[4])

    rows = [("Sign-off verdict", "verdict", "{}")]
    for corner in CORNERS:
        rows.append((f"Setup WNS, func, {corner} (ns)", f"setup_slack_func_{corner}_ns", "{:+.3f}"))
    for corner in CORNERS:
        rows.append((f"Setup TNS, func, {corner} (ns)", f"setup_tns_func_{corner}", "{:.2f}"))
    rows.append(("Setup WNS, shift, slow_1p08V_125C (ns)", "setup_slack_shift_slow_1p08V_125C_ns", "{:+.3f}"))
    for corner in CORNERS:
        rows.append((f"Hold WNS, func, {corner} (ns)", f"hold_slack_func_{corner}_ns", "{:+.3f}"))
    rows.append(("Recovery WNS, func, slow_1p08V_125C (ns)", "recovery_func_slow_1p08V_125C", "{:+.3f}"))
    rows += [
        ("Global route overflow", "overflow_Total", "{}"),
        *[(f"Global route usage, {layer} (%)", f"usage_{layer}", "{:.2f}") for layer in LAYERS],
        ("Static IR drop, VDD (%)", "ir_VDD_pct", "{:.3f}"),
        ("Static IR drop, VSS (%)", "ir_VSS_pct", "{:.3f}"),
        ("Logic cells (size check)", "logic_cells", "{:,}"),
        ("Placed instances", "placed_cells", "{:,}"),
        ("Cell area, sign-off (um2)", "cell_area_um2", "{:,.0f}"),
        ("Utilization, sign-off (%)", "utilisation_pct", "{:.2f}"),
        ("Utilization, doc/floorplan.rst", "own_utilization", "{:.3f}"),
        ("Wire length (m)", "wire_length_um", "{:.3f}"),
        ("Power, total (mW)", "power_mw", "{:.1f}"),
        ("Power, clock network (mW)", "clock_power_mw", "{:.1f}"),
    ]

    lines = [
        ".. Generated by scripts/compare_revisions.py; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - Base",
        "     - Flight",
    ]
    for label, key, form in rows:
        if key == "wire_length_um":
            cells = [f"{figures[key] / 1e6:.3f}" if key in figures else fail(f"figure {key} missing")
                     for figures in (base, flight)]
        else:
            cells = [value(figures, key, form) for figures in (base, flight)]
        lines += [f"   * - {label}", f"     - {cells[0]}", f"     - {cells[1]}"]

    lines.append("")

    pathlib.Path(sys.argv[5]).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
