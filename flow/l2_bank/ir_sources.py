#!/usr/bin/env python3
"""Writes the bank's IR sources: the points where the top's M7 straps land on the bank's M6 straps.

The top feeds each partition only through its M7 straps, which cross every M6 strap of the
partition. The partition's own IR run therefore takes its sources at those crossings, and not
along the whole M6 pin. The M7 positions come from the top's settings (the grid is laid out from
each partition's west edge, so every copy sees the same landings); the M6 straps come from the
bank's routed DEF. A mirrored copy (MX) flips y only, so the landings hold for all eight. The
bank's grid and floorplan put its M5 pairs and densest macros under the M7 pairs that its own
settings assume, so the script stops if the top's settings lay them elsewhere.

Usage, from the project's root: flow/l2_bank/ir_sources.py [DEF] [OUTPUT]
"""

import re
import subprocess
import sys

BANK_DEF = "build/l2_bank/final.def"
OUTPUT = "signoff/l2_bank_sources.toml"
TOP_SETTINGS = "flow/solleret_l2/settings.tcl"
BANK_SETTINGS = "flow/l2_bank/settings.tcl"
NETS = ("VDD", "VSS")
# The landings may be no further apart along a strap than this ('Solleret-L2 architecture', Floorplan).
MAX_LANDING_PITCH_UM = 12.0


def tcl_settings(path, names):
    """Values of variables that a settings file sets, read by sourcing it in tclsh."""
    script = f"source {{{path}}}\n" + "".join(f"puts [set {name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    values = result.stdout.split()
    if result.returncode != 0 or len(values) != len(names):
        sys.exit(f"ir_sources: cannot read {names} from {path}: {result.stderr.strip()}")
    return values


def read_def_straps(path, layer):
    """Die width and, for each supply net, its horizontal straps on layer as (y, x_min, x_max) in um."""
    straps = {net: [] for net in NETS}
    units = None
    die_width = None
    net = None
    in_special = False
    segment = re.compile(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die_width = (numbers[2] - numbers[0]) / units
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                found = segment.search(line)
                if found and net in straps and found.group(1) == layer:
                    x1, y1 = int(found.group(2)), int(found.group(3))
                    x2 = x1 if found.group(4) == "*" else int(found.group(4))
                    y2 = y1 if found.group(5) == "*" else int(found.group(5))
                    if y1 == y2 and x1 != x2:
                        straps[net].append((y1 / units, min(x1, x2) / units, max(x1, x2) / units))
    if units is None or die_width is None:
        sys.exit(f"ir_sources: {path} has no UNITS or DIEAREA")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"ir_sources: {path} has no {layer} strap of {net}")
    return die_width, straps


def landing_columns(die_width, pitch, offset, width, space):
    """x of each M7 strap centre over the partition, per net: VDD first in each pair, then VSS."""
    columns = {}
    for index, net in enumerate(NETS):
        first = offset + index * (width + space)
        count = int((die_width - first - width / 2) // pitch) + 1
        columns[net] = [first + strap * pitch for strap in range(count)]
    return columns


def main():
    def_path = sys.argv[1] if len(sys.argv) > 1 else BANK_DEF
    output_path = sys.argv[2] if len(sys.argv) > 2 else OUTPUT

    pitch, offset, width, space = (float(value) for value in tcl_settings(
        TOP_SETTINGS, ["m7_pair_pitch", "m7_offset", "m7_strap_width", "m7_strap_space"]))
    if pitch > MAX_LANDING_PITCH_UM:
        sys.exit(f"ir_sources: the top's M7 pair pitch of {pitch} um exceeds {MAX_LANDING_PITCH_UM} um")
    (strap_layer, bank_pitch, bank_first_pair) = tcl_settings(
        BANK_SETTINGS, ["pdn_pin_layer", "top_m7_pair_pitch", "top_m7_first_pair"])
    # The bank's M5 pairs and its densest macros stand under the M7 pairs that its settings assume.
    top_first_pair = offset + (width + space) / 2
    if abs(float(bank_pitch) - pitch) > 1e-6 or abs(float(bank_first_pair) - top_first_pair) > 1e-6:
        sys.exit(f"ir_sources: {BANK_SETTINGS} takes the M7 pairs every {bank_pitch} um from {bank_first_pair} um, "
                 f"and {TOP_SETTINGS} lays them every {pitch:g} um from {top_first_pair:g} um")
    die_width, straps = read_def_straps(def_path, strap_layer)
    columns = landing_columns(die_width, pitch, offset, width, space)

    points = {}
    for net in NETS:
        points[net] = [(x, y) for y, x_min, x_max in sorted(straps[net])
                       for x in columns[net] if x_min <= x - width / 2 and x + width / 2 <= x_max]

    with open(output_path, "w") as stream:
        stream.write(f"# Generated by flow/l2_bank/ir_sources.py from {def_path} and {TOP_SETTINGS}; do not edit.\n")
        stream.write("# Power sources of l2_bank: where the top's M7 straps land on the bank's "
                     f"{strap_layer} straps, in um from the bank's origin.\n")
        stream.write(f"# M7 pairs every {pitch:g} um from {offset:g} um; {width:g} um straps {space:g} um apart.\n")
        stream.write("[power]\n")
        for net in NETS:
            stream.write(f"# {net}: {len(straps[net])} {strap_layer} straps, {len(columns[net])} M7 straps, "
                         f"{len(points[net])} points\n")
            stream.write(f"sources.{net} = [\n")
            stream.write(",\n".join(f'  ["{strap_layer}", {x:.3f}, {y:.3f}]' for x, y in points[net]))
            stream.write("\n]\n")
    print(f"ir_sources: {', '.join(f'{net} {len(points[net])} points' for net in NETS)} written to {output_path}")


if __name__ == "__main__":
    main()
