"""GDS of a routed level: its DEF streamed with the platform's layer map, each cell an instance of
its own layout from the kit's GDS or a partition's. Macros that have no GDS stay empty cells,
which sign-off treats as black boxes by their LEF pins.

Usage: gds.py DEF GDS. The environment gives FLOW_HOME, KIT_LEFS (technology LEF first) and
GDS_FILES.
"""

import os
import re
import sys

import klayout.db as db

# Macros of the kit that ship no layout
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")


def reader_options(lefs):
    """The platform's LEF/DEF reading options and layer map, with the LEFs given by path."""
    technology = db.Technology()
    technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Placement keep-outs and regions are no mask layers.
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    return options, technology.dbu


def block_masters(lefs):
    """Names of the LEF macros of CLASS BLOCK: partitions and memories."""
    blocks = set()
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
    return blocks


def block_locations(def_path, blocks, dbu_per_micron):
    """The DEF's placed location (lower left, in um) of each instance of a block master, by master."""
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as def_file:
        for line in def_file:
            match = pattern.match(line)
            if match and match.group(2) in blocks:
                x = int(match.group(3)) / dbu_per_micron
                y = int(match.group(4)) / dbu_per_micron
                locations.setdefault(match.group(2), []).append((x, y))
    return locations


def def_units(def_path):
    with open(def_path) as def_file:
        for line in def_file:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit("ERROR: the DEF gives no UNITS DISTANCE MICRONS")


def place_blocks_as_def(top, def_path, lefs):
    """A DEF location is the lower left of the placed cell, whatever its orientation. The reader
    puts a mirrored block (FS) with its origin there instead, one cell height too low: each block
    instance is moved so that its box starts at its DEF location."""
    locations = block_locations(def_path, block_masters(lefs), def_units(def_path))
    moved = 0
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in locations:
            continue
        box = inst.dbbox()
        if box.empty():
            continue
        origin = inst.dcplx_trans.disp
        candidates = [loc for loc in locations[name]
                      if abs(loc[0] - box.left) < 1e-4 and abs(loc[1] - box.bottom) < 1e-4]
        if candidates:
            continue
        candidates = [loc for loc in locations[name]
                      if abs(loc[0] - origin.x) < 1e-4 and abs(loc[1] - origin.y) < 1e-4]
        if len(candidates) != 1:
            sys.exit(f"ERROR: a {name} at {box} matches no DEF location")
        x, y = candidates[0]
        trans = inst.dcplx_trans
        trans.disp = db.DVector(origin.x + x - box.left, origin.y + y - box.bottom)
        inst.dcplx_trans = trans
        moved += 1
    return moved


def main(def_path, gds_path):
    lefs = os.environ["KIT_LEFS"].split()
    options, dbu = reader_options(lefs)
    layout = db.Layout()
    layout.dbu = dbu
    layout.read(def_path, options)
    top = layout.top_cell()

    # The DEF reader draws each cell from its LEF. Those drawings go, so that the GDS's cells
    # take their place; the vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for library in os.environ["GDS_FILES"].split():
        layout.read(library)
    moved = place_blocks_as_def(top, def_path, lefs)

    # Only the cells that the design places go out.
    out = db.Layout()
    out.dbu = dbu
    out.create_cell(top.name).copy_tree(top)
    empty = [cell.name for cell in out.each_cell() if cell.is_empty() and cell.name != top.name]
    missing = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if missing:
        sys.exit(f"ERROR: no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    placed = sum(1 for _ in out.top_cell().each_inst())
    labels = sum(1 for index in out.layer_indexes()
                 for _ in out.top_cell().shapes(index).each(db.Shapes.STexts))
    print(f"{top.name}: {placed} instances, {labels} labels; {moved} blocks moved to their DEF places; "
          f"empty macros: {' '.join(sorted(set(empty))) or 'none'}")
    # No time stamps, so that the same layout always gives the same bytes: sign-off knows a
    # partition's runs by the digest of its GDS.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    out.write(gds_path, options)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
