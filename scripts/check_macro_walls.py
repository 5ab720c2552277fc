#!/usr/bin/env python3
"""Checks the routed metal at the pin walls of black-box memories against their supply bars.

usage: check_macro_walls.py --gds GDS --def DEF --lef LEF [--lef LEF ...] --macro NAME [--macro NAME ...]
                            [--layer M4 --gds-layer 40/0 --space 0.040]

The kit's fakeram_256x128 abstract puts 67 of its signal pins 24 nm from a supply bar on the
same M4 track (pins from x = 0 to 0.024 um, bars from 0.048 um), under the 40 nm end-to-end
spacing of M4. Those pairs are the macro's own. This script shows that the block's own metal
adds nothing to them: on the layer, inside each placed macro's outline there is none of the
block's metal away from the macro's pins and supply bars, and beside each end of a supply bar,
within the spacing, there is none outside the macro's own pin shapes. The GDS is the block's own
stream, in which the memories are empty cells.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

ORIENTATIONS = ("N", "S", "FN", "FS")


class CannotCheck(Exception):
    pass


def read_lef(paths, names, layer):
    """Size, signal pin boxes and supply boxes on the layer of each named macro (um)."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            if name not in names:
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CannotCheck(f"{path}: macro {name} has no SIZE")
            pins, supplies = [], []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                supply = re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body) is not None
                for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
                    current = None
                    for statement in port.split(";"):
                        words = statement.split()
                        if not words:
                            continue
                        if words[0] == "LAYER":
                            current = words[1]
                        elif words[0] == "RECT" and current == layer:
                            box = tuple(float(value) for value in words[1:5])
                            (supplies if supply else pins).append((pin, box))
                        elif words[0] not in ("RECT", "LAYER", "CLASS"):
                            raise CannotCheck(f"{path}: pin {pin} of {name} has a {words[0]} shape")
            macros[name] = {"size": (float(size[1]), float(size[2])), "pins": pins, "supplies": supplies}
    missing = sorted(set(names) - set(macros))
    if missing:
        raise CannotCheck(f"no LEF gives the macros {' '.join(missing)}")
    return macros


def read_placements(path, names):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CannotCheck(f"{path}: no UNITS or COMPONENTS")
    scale = float(units[1])
    placed = []
    for statement in section[1].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match or match[2] not in names:
            continue
        where = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not where:
            raise CannotCheck(f"{path}: {match[1]} is not placed")
        if where[3] not in ORIENTATIONS:
            raise CannotCheck(f"{path}: {match[1]} is turned {where[3]}, which this script does not read")
        placed.append((match[1].replace("\\", ""), match[2], int(where[1]) / scale, int(where[2]) / scale, where[3]))
    return placed


def place_box(box, origin_x, origin_y, orientation, size):
    width, height = size
    x0, y0, x1, y1 = box
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return db.DBox(origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)


def check(arguments):
    macros = read_lef(arguments.lef, set(arguments.macro), arguments.layer)
    placed = read_placements(arguments.def_file, set(arguments.macro))
    if not placed:
        raise CannotCheck(f"{arguments.def_file}: no instance of {' '.join(arguments.macro)}")
    layout = db.Layout()
    layout.read(arguments.gds)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise CannotCheck(f"{arguments.gds}: {len(top_cells)} top cells")
    number, datatype = (int(value) for value in arguments.gds_layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        raise CannotCheck(f"{arguments.gds}: no layer {arguments.gds_layer}")
    dbu = layout.dbu
    space = arguments.space
    failed = 0
    own_pairs = 0
    print(f"{'instance':<44} {'own pairs':>9} {'over macro':>10} {'at bar ends':>11}")
    for name, macro, x, y, orientation in placed:
        view = macros[macro]
        outline = db.DBox(x, y, x + view["size"][0], y + view["size"][1])
        area = db.Region(outline.enlarged(2 * space, 2 * space).to_itype(dbu))
        metal = db.Region(top_cells[0].begin_shapes_rec_touching(index, area.bbox())).merged() & area
        pins = db.Region()
        for _, box in view["pins"]:
            pins.insert(place_box(box, x, y, orientation, view["size"]).to_itype(dbu))
        bars = db.Region()
        ends = db.Region()
        pairs = 0
        for _, box in view["supplies"]:
            bar = place_box(box, x, y, orientation, view["size"])
            bars.insert(bar.to_itype(dbu))
            for side in (db.DBox(bar.left - space, bar.bottom, bar.left, bar.top),
                         db.DBox(bar.right, bar.bottom, bar.right + space, bar.top)):
                ends.insert(side.to_itype(dbu))
                for _, pin_box in view["pins"]:
                    pin = place_box(pin_box, x, y, orientation, view["size"])
                    if pin.overlaps(side):
                        pairs += 1
        ends = ends - bars
        over = (metal & db.Region(outline.to_itype(dbu))) - pins - bars
        beside = (metal & ends) - pins
        own_pairs += pairs
        print(f"{name:<44} {pairs:>9} {over.count():>10} {beside.count():>11}")
        for kind, region in (("over the macro away from its pins and bars", over), ("beside a bar end", beside)):
            for polygon in region.each():
                box = polygon.bbox().to_dtype(dbu)
                print(f"  block metal {kind}: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
                failed += 1
    print(f"{own_pairs} pin and bar pairs within {space * 1000:.0f} nm lie in the macros' own abstracts")
    if failed:
        print(f"MACRO WALLS FAILED: {failed} shapes of the block's {arguments.layer} break the wall")
        return 1
    print(f"MACRO WALLS CLEAN: the block's {arguments.layer} adds nothing at {len(placed)} macro walls")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--gds-layer", default="40/0")
    parser.add_argument("--space", type=float, default=0.040, help="end-to-end spacing of the layer (um)")
    arguments = parser.parse_args(argv)
    try:
        return check(arguments)
    except (CannotCheck, OSError) as error:
        print(f"MACRO WALLS NOT CHECKED: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
