#!/usr/bin/env python3
# ==========================================================================
# traj_reset_check.py : asynchronous resets behind trajectory macro inputs
# ==========================================================================

import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT  = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")

MACRO    = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TRACED   = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]
UNTRACED = ["A_CLK", "A_DOUT"]

# Fine-grained cells after techmap
ASYNC = re.compile(r"\$_(DFFE?_[NP]{2}[01][NP]?|DFFSRE?_[NP]{3,4}|ALDFFE?_[NP]{2,3}"
                   r"|DLATCH_[NP]{2}[01]|DLATCHSR_[NP]{3}|SR_[NP]{2})_$")
PLAIN = re.compile(r"\$_(DFF_[NP]|DFFE_[NP]{2}|SDFFC?E?_[NP]{2}[01][NP]?|DLATCH_[NP]|FF)_$")
GATE  = re.compile(r"\$_(BUF|NOT|N?AND|N?OR|XN?OR|ANDNOT|ORNOT|N?MUX(4|8|16)?"
                   r"|(AOI|OAI)[34]|TBUF)_$")

CONSTANTS = {"0", "1"}
UNDRIVEN  = {"x", "z"}


def verdict(result, text, details=()):
    print(f"traj_reset_check: {result} ({text})")
    for line in details:
        print("  " + line)
    sys.exit(0 if result == "pass" else 1)


# ==========================================================================
# Netlist
# ==========================================================================

def netlist(files, out):
    log     = os.path.join(out, "yosys.log")
    generic = os.path.join(out, "megrim_dbf_generic.json")

    # Macros and standard cells as black boxes from their Liberty views, and
    # the slang options of the flow's synthesis preamble
    libraries = [f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [f"{KIT}/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib"
                  for cell in ("RM_IHPSG13_2P_256x16_c2_bm_bist", MACRO)]
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [
        "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions"
        " --top megrim_dbf " + " ".join(files),
        "hierarchy -check -top megrim_dbf",
        "proc",
        "flatten",
        # Mark each register's own wire before opt merges it with its aliases
        "setattr -set register 1 t:$*dff* %x:+[Q] t:$*dff* %d",
        "opt",
        "memory",
        "opt",
        "techmap",
        "opt -fast",
        f"write_json {generic}",
    ]
    run = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(script)],
                         cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if run.returncode != 0:
        verdict("fail", f"yosys stopped with status {run.returncode}, see {log}")
    with open(generic) as file:
        return json.load(file)["modules"]["megrim_dbf"]


# Register bits by the name of the wire they drive, preferring the register's
# own wire over its aliases, then public names nearest the top
def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        rank = ("register" not in net["attributes"], net["hide_name"], name.count("."), len(name))
        width, offset = len(net["bits"]), net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if net.get("upto"):
                index = width - 1 - index
            if bit not in CONSTANTS | UNDRIVEN and (bit not in names or rank < names[bit][0]):
                names[bit] = (rank, name, offset + index, width)
    return {bit: entry[1:] for bit, entry in names.items()}


def bit_ranges(indices):
    ranges, indices = [], sorted(indices)
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index != previous + 1:
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            start = index
        previous = index
    return ",".join(reversed(ranges))


# ==========================================================================
# Check
# ==========================================================================

def main():
    design_json = os.path.join(ROOT, os.environ.get("DESIGN_JSON", "design.json"))
    out = os.path.join(ROOT, os.environ.get("TRAJ_CHECK_OUT", "build/traj_check"))
    try:
        with open(design_json) as file:
            design = json.load(file)
        files = design["files"]
        resets = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
    except (OSError, ValueError, KeyError) as error:
        verdict("fail", f"cannot read {design_json}: {error!r}")
    os.makedirs(out, exist_ok=True)
    module = netlist(files, out)
    cells, ports = module["cells"], module["ports"]

    # A reset port that reaches a pin through gates is as bad as a register
    # that it clears
    inputs = {bit for port in ports.values() if port["direction"] == "input"
              for bit in port["bits"]}
    reset_bits = {bit for name in resets if name in ports for bit in ports[name]["bits"]}
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    macros = sorted(name for name, cell in cells.items() if cell["type"] == MACRO)
    if not macros:
        verdict("fail", f"no {MACRO} in the netlist")

    # Walk back from each pin to registers, ports and constants
    sources, untraced, macro_bits = {}, set(), 0
    for macro in macros:
        connections = cells[macro]["connections"]
        instance = macro.rsplit(".", 1)[0]
        for pin in sorted(connections):
            if pin not in TRACED:
                if pin not in UNTRACED and set(connections[pin]) - CONSTANTS:
                    untraced.add(f"{instance}.{pin}: not tied")
                continue
            macro_bits += len(connections[pin])
            stack, seen = list(connections[pin]), set()
            while stack:
                bit = stack.pop()
                if bit in CONSTANTS or bit in seen:
                    continue
                seen.add(bit)
                if bit in inputs:
                    if bit in reset_bits:
                        sources.setdefault(bit, ("port", set()))[1].add(f"{instance}.{pin}")
                    continue
                if bit in UNDRIVEN or bit not in drivers:
                    untraced.add(f"{instance}.{pin}: undriven net")
                    continue
                cell = cells[drivers[bit]]
                if GATE.match(cell["type"]):
                    stack += [bit for port, bits in cell["connections"].items()
                              if cell["port_directions"][port] == "input" for bit in bits]
                elif ASYNC.match(cell["type"]) or PLAIN.match(cell["type"]):
                    sources.setdefault(bit, (cell["type"], set()))[1].add(f"{instance}.{pin}")
                else:
                    untraced.add(f"{instance}.{pin}: {cell['type']} {drivers[bit]}")

    if untraced:
        verdict("fail", f"{len(untraced)} pins cannot be traced", sorted(untraced))

    # Offenders, one line for each wire and set of pins
    names = bit_names(module)
    groups = {}
    for bit, (kind, pins) in sources.items():
        if kind == "port" or ASYNC.match(kind):
            name, index, width = names[bit]
            group = groups.setdefault((name, " ".join(sorted(pins))), (set(), set(), width))
            group[0].add(index)
            group[1].add(kind)
    registers = sum(kind != "port" for kind, pins in sources.values())
    counts = f"{macro_bits} macro input bits, {registers} registers behind them"
    if not groups:
        verdict("pass", f"{counts}, none with an asynchronous reset")

    offenders = []
    order = lambda item: (item[0][0], min(item[1][0]))
    for (name, pins), (indices, kinds, width) in sorted(groups.items(), key=order):
        label = name if width == 1 else f"{name}[{bit_ranges(indices)}]"
        offenders.append((label, " ".join(sorted(kinds)), pins))
    found = sum(len(indices) for indices, kinds, width in groups.values())
    widths = [max(len(offender[column]) for offender in offenders) for column in (0, 1)]
    verdict("fail", f"{counts}, {found} bits with an asynchronous reset",
            [f"{label:<{widths[0]}}  {kinds:<{widths[1]}}  -> {pins}"
             for label, kinds, pins in offenders])


main()
