#!/usr/bin/env python3
"""Capacitance and leakage of the SG13G2 decap cells, from the kit's netlists and ngspice models."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# The Liberty files carry no capacitance for the decap cells. We measure it by a 1 MHz AC analysis
# at the supply voltage and check the method on sg13g2_inv_1's input, whose capacitance Liberty has.
FREQUENCY = 1e6

# Junction temperature in use. Each Liberty corner ties its temperature to its process and supply, so
# leakage is also simulated at this temperature for every model section at its corner's supply.
JUNCTION = 125

CORNERS = [
    # name, model section, supply (V), temperature (C), Liberty corner
    ("typ", "mos_tt", 1.20, 25, "typ_1p20V_25C"),
    ("slow", "mos_ss", 1.08, 125, "slow_1p08V_125C"),
    ("fast", "mos_ff", 1.32, -40, "fast_1p32V_m40C"),
]

OSDI_MODELS = ["psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi", "mosvar.osdi"]

UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def fail(message):
    print(f"decap_cap: {message}", file=sys.stderr)
    sys.exit(1)


def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set")
    kit = Path(pdk_root) / "ihp-sg13g2"
    return {
        "corners": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "osdi": kit / "libs.tech/ngspice/osdi",
        "cells": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
        "liberty": Path(flow_home) / "platforms/ihp-sg13g2/lib",
    }


def deck(title, paths, corner, circuit, control):
    name, section, supply, temperature, _ = corner
    osdi = "\n".join(f"pre_osdi {paths['osdi'] / model}" for model in OSDI_MODELS)
    return f"""* {title}, {name} corner ({section}, {supply:.2f} V, {temperature} C)
.lib {paths['corners']} {section}
.include {paths['cells']}
.temp {temperature}

{circuit}

.control
{osdi}
{control}
.endc
.end
"""


def run_deck(text, path):
    path.write_text(text)
    log = path.with_suffix(".log")
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with open(log, "w") as output:
        result = subprocess.run(["ngspice", "-b", path.name], cwd=path.parent, stdout=output,
                                stderr=subprocess.STDOUT, env=environment, timeout=300)
    lines = log.read_text()
    if result.returncode != 0:
        fail(f"ngspice failed on {path} (exit {result.returncode}), see {log}")
    if re.search(r"^\s*error", lines, re.IGNORECASE | re.MULTILINE):
        fail(f"ngspice reported an error on {path}, see {log}")
    values = {}
    for match in re.finditer(r"^(\w+) = (\S+)$", lines, re.MULTILINE):
        try:
            value = float(match.group(2))
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            fail(f"unparsed value '{match.group(0)}' in {log}")
        values[match.group(1)] = value
    return values


def measured(values, key, path):
    if key not in values:
        fail(f"no {key} in {path.with_suffix('.log')}")
    return values[key]


# Liberty look-ups
def liberty_text(paths, corner):
    path = paths["liberty"] / f"sg13g2_stdcell_{corner[4]}.lib"
    if not path.is_file():
        fail(f"missing Liberty file {path}")
    return path, path.read_text()


def liberty_unit(text, pattern, path):
    match = re.search(pattern, text)
    if not match or match.group(2).lower() not in UNITS:
        fail(f"no parsable unit for {pattern} in {path}")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def liberty_cell(text, cell, path):
    match = re.search(rf"\n  cell \({cell}\) {{\n(.*?)\n  }}\n", text, re.DOTALL)
    if not match:
        fail(f"no cell {cell} in {path}")
    return match.group(1)


def liberty_number(block, pattern, what, path):
    match = re.search(pattern, block, re.DOTALL)
    if not match:
        fail(f"no {what} in {path}")
    return float(match.group(1))


def count_decap(definition, cells):
    """Decap cells and instances of every other master in a DEF's COMPONENTS."""
    if not definition.is_file():
        fail(f"missing DEF {definition}")
    text = definition.read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        fail(f"no COMPONENTS in {definition}")
    masters = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(2), re.MULTILINE):
        masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    if sum(masters.values()) != int(section.group(1)):
        fail(f"{definition} lists {section.group(1)} components, {sum(masters.values())} read")
    return {cell: masters.get(cell, 0) for cell in cells}, masters


def leakage_at(paths, corner, temperature, cell, build):
    name, section, supply, _, liberty = corner
    at = (name, section, supply, temperature, liberty)
    circuit = f"Vsupply vdd 0 dc {supply}\nXcell vdd 0 {cell}"
    control = "op\nlet current = -i(vsupply)\nprint current"
    path = build / f"{cell}_{name}_{temperature}C.sp".replace("-", "m")
    values = run_deck(deck(f"{cell} leakage between VDD and VSS", paths, at, circuit, control), path)
    return measured(values, "current", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--tolerance", type=float, default=0.30)
    parser.add_argument("--level", nargs=2, action="append", default=[], metavar=("NAME", "DEF"),
                        help="a level and its final DEF, whose decap cells are counted")
    arguments = parser.parse_args()

    paths = kit_paths()
    arguments.build.mkdir(parents=True, exist_ok=True)
    omega = 2 * math.pi * FREQUENCY
    misses = []
    # per cell and corner: capacitance (F), Liberty leakage (W), simulated current (A) by temperature
    capacitance_of, liberty_of, current_of = {}, {}, {}

    for corner in CORNERS:
        name, _, supply, temperature, _ = corner
        label = f"{name} {supply:.2f} V {temperature} C"
        liberty_path, liberty = liberty_text(paths, corner)
        leakage_unit = liberty_unit(liberty, r'leakage_power_unit : "([\d.]+)(\w?)W";', liberty_path)
        capacitance_unit = liberty_unit(liberty, r"capacitive_load_unit \(([\d.]+),\s*(\w?)f\);",
                                        liberty_path)

        # Reference, inverter input at both rails
        circuit = (f"Vinput a 0 dc 0 ac 1\nVsupply vdd 0 dc {supply}\n"
                   f"Xcell y a vdd 0 sg13g2_inv_1")
        control = (f"ac lin 1 {FREQUENCY} {FREQUENCY}\n"
                   f"let input_low = -imag(i(vinput)) / {omega}\nprint input_low\n"
                   f"alter vinput dc = {supply}\n"
                   f"ac lin 1 {FREQUENCY} {FREQUENCY}\n"
                   f"let input_high = -imag(i(vinput)) / {omega}\nprint input_high")
        path = arguments.build / f"sg13g2_inv_1_{name}.sp"
        values = run_deck(deck("sg13g2_inv_1 input A", paths, corner, circuit, control), path)
        simulated = (measured(values, "input_low", path) + measured(values, "input_high", path)) / 2
        block = liberty_cell(liberty, "sg13g2_inv_1", liberty_path)
        reference = capacitance_unit * liberty_number(
            block, r"pin \(A\) \{.*?\n\s*capacitance : ([\d.eE+-]+);", "sg13g2_inv_1 A capacitance",
            liberty_path)
        ratio = simulated / reference
        print(f"sg13g2_inv_1 A {label}: {simulated * 1e15:.2f} fF, "
              f"Liberty {reference * 1e15:.2f} fF, ratio {ratio:.2f}")
        if abs(ratio - 1) > arguments.tolerance:
            misses.append(f"sg13g2_inv_1 A {label} ratio {ratio:.2f}")

        # Decap cells, VDD to VSS
        for cell in arguments.cells:
            circuit = f"Vsupply vdd 0 dc {supply} ac 1\nXcell vdd 0 {cell}"
            control = (f"op\nlet leakage = -i(vsupply) * {supply}\nprint leakage\n"
                       f"ac lin 1 {FREQUENCY} {FREQUENCY}\n"
                       f"let capacitance = -imag(i(vsupply)) / {omega}\nprint capacitance")
            path = arguments.build / f"{cell}_{name}.sp"
            values = run_deck(deck(f"{cell} between VDD and VSS", paths, corner, circuit, control),
                              path)
            capacitance = measured(values, "capacitance", path)
            leakage = measured(values, "leakage", path)
            if capacitance <= 0:
                fail(f"{cell} {label}: capacitance {capacitance} is not positive")
            block = liberty_cell(liberty, cell, liberty_path)
            area = liberty_number(block, r"area : ([\d.eE+-]+);", f"{cell} area", liberty_path)
            liberty_leakage = leakage_unit * liberty_number(
                block, r"cell_leakage_power : ([\d.eE+-]+);", f"{cell} cell_leakage_power",
                liberty_path)
            print(f"{cell} {label}: {capacitance * 1e15:.1f} fF "
                  f"({capacitance * 1e15 / area:.2f} fF/um2), "
                  f"leakage {liberty_leakage * 1e12:.1f} pW in Liberty "
                  f"({liberty_leakage / supply * 1e12:.1f} pA), {leakage * 1e12:.1f} pW simulated")

            # The simulated gate leakage checks that the decks use the corner that Liberty was made at.
            leakage_ratio = leakage / liberty_leakage
            if abs(leakage_ratio - 1) > arguments.tolerance:
                misses.append(f"{cell} {label} leakage ratio {leakage_ratio:.2f}")
            capacitance_of[cell, name] = capacitance
            liberty_of[cell, name] = liberty_leakage
            current_of[cell, name] = {temperature: leakage / supply}

    # Leakage at the junction temperature
    print()
    print(f"Leakage, supply current at DC: simulated at the Liberty corner's temperature and at {JUNCTION} C")
    for cell in arguments.cells:
        for corner in CORNERS:
            name, _, supply, temperature, _ = corner
            currents = current_of[cell, name]
            if JUNCTION not in currents:
                currents[JUNCTION] = leakage_at(paths, corner, JUNCTION, cell, arguments.build)
            if currents[JUNCTION] <= 0:
                fail(f"{cell} {name} {JUNCTION} C: leakage current {currents[JUNCTION]} is not positive")
            print(f"{cell} {name} {supply:.2f} V: "
                  + ", ".join(f"{currents[degrees] * 1e12:.1f} pA ({currents[degrees] * supply * 1e12:.1f} pW) "
                              f"at {degrees} C" for degrees in sorted(currents))
                  + f"; Liberty {liberty_of[cell, name] * 1e12:.1f} pW at {temperature} C")

    # Levels
    counts, masters = {}, {}
    for level, definition in arguments.level:
        counts[level], masters[level] = count_decap(Path(definition), arguments.cells)
    for level, _ in arguments.level:
        inner = {other: masters[level].get(other, 0) for other in counts if other != level}
        total = dict(counts[level])
        for other, instances in inner.items():
            for cell in arguments.cells:
                total[cell] += instances * counts[other][cell]
        described = [(f"{level}, own rows", counts[level])]
        if any(inner.values()):
            described.append((f"{level} with " + ", ".join(f"{instances} {other}" for other, instances
                                                           in inner.items() if instances), total))
        for title, cells in described:
            print()
            print(f"{title}: " + ", ".join(f"{cells[cell]} {cell}" for cell in arguments.cells))
            for corner in CORNERS:
                name, _, supply, temperature, _ = corner
                capacitance = sum(cells[cell] * capacitance_of[cell, name] for cell in arguments.cells)
                liberty_power = sum(cells[cell] * liberty_of[cell, name] for cell in arguments.cells)
                simulated = {degrees: sum(cells[cell] * current_of[cell, name][degrees] for cell in arguments.cells)
                             for degrees in current_of[arguments.cells[0], name]}
                print(f"  {name} {supply:.2f} V: {capacitance * 1e12:.0f} pF; leakage "
                      + ", ".join(f"{simulated[degrees] * supply * 1e6:.1f} uW ({simulated[degrees] * 1e6:.2f} uA) "
                                  f"at {degrees} C" for degrees in sorted(simulated))
                      + f"; Liberty {liberty_power * 1e6:.1f} uW at {temperature} C")

    if misses:
        fail("outside the tolerance of {:.0%}: {}".format(arguments.tolerance, "; ".join(misses)))


if __name__ == "__main__":
    main()
