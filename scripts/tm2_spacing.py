#!/usr/bin/env python3
# TopMetal2 wide-line spacing (TM2.bR)
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("tm2_spacing: FAIL the klayout module is not available (run with $PYTHON_EXE)")
    sys.exit(1)

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
LAYER_NAME = "TopMetal2"


def fail(message):
    print(f"tm2_spacing: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(
    description="Check the kit's rule TM2.bR on a GDS. TopMetal2 lines must lie at least 5 um apart where one "
                "of them is wider than 5 um and they run side by side for over 50 um. Layer numbers come from "
                "the kit's layer map. Exits nonzero on a violation, or when the GDS, the map or the top cell "
                "cannot be read.")
root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
parser.add_argument("gds", nargs="?", default=os.path.join(root, "build/flow/results/ihp-sg13g2/recife_sme/base/6_final.gds"))
parser.add_argument("--top", help="top cell; default: the only top cell")
parser.add_argument("--map", help="layer map; default: the kit's sg13g2.map")
arguments = parser.parse_args()

# layer numbers from the kit's map
map_file = arguments.map
if map_file is None:
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
drawing = None
datatypes = set()
try:
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and fields[0] == LAYER_NAME:
            datatypes.add(int(fields[3]))
            if "NET" in fields[1].split(","):
                drawing = (int(fields[2]), int(fields[3]))
except (OSError, ValueError) as error:
    fail(f"cannot read {map_file}: {error}")
if drawing is None:
    fail(f"no {LAYER_NAME} drawing layer in {map_file}")
print(f"tm2_spacing: {LAYER_NAME} is {drawing[0]}/{drawing[1]} in {map_file}, "
      f"other datatypes {sorted(datatypes - {drawing[1]})}")

# read the layout
if not os.path.isfile(arguments.gds):
    fail(f"missing {arguments.gds}")
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
else:
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {arguments.gds}; name one with --top")
    top = layout.cell(tops[0])
print(f"tm2_spacing: {arguments.gds}, top cell {top.name}, {layout.cells()} cells")

# count every TopMetal2 datatype through the hierarchy
shapes = {}
for datatype in sorted(datatypes):
    index = layout.find_layer(drawing[0], datatype)
    if index is not None:
        count = db.Region(top.begin_shapes_rec(index)).count()
        if count:
            shapes[datatype] = count
if not shapes:
    print(f"tm2_spacing: the layout draws no {LAYER_NAME} (no shape on layer {drawing[0]})")
    print("tm2_spacing: PASS, 0 violations")
    sys.exit(0)
for datatype, count in shapes.items():
    print(f"tm2_spacing: {count} shapes on {drawing[0]}/{datatype}")

# Wide parts are what survives shrinking by half the width and growing back, as in the kit's deck.
index = layout.find_layer(*drawing)
metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
half = int(round(WIDE_UM / 2 / layout.dbu))
wide = metal.sized(-half).sized(half)
print(f"tm2_spacing: {metal.count()} merged {LAYER_NAME} polygons, {wide.count()} with parts wider than {WIDE_UM} um")

# Check spacing to the wide parts over a run of more than 50 um. Shielding stays off, since
# every wide edge lies on a line's own edge and would shield it.
pairs = metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)), False, db.Region.Projection, None,
                               int(round(RUN_UM / layout.dbu)) + 1, None, False)

# each violation is found from both sides
violations = {}
for pair in pairs.each():
    violations.setdefault(pair.bbox().to_s(), pair)
for pair in list(violations.values())[:20]:
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length()) * layout.dbu
    print(f"tm2_spacing: violation at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
          f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}), space {pair.distance() * layout.dbu:.2f} um, "
          f"run {run:.1f} um")
if violations:
    fail(f"{len(violations)} TM2.bR violations (space under {SPACE_UM} um beside a line wider than {WIDE_UM} um "
         f"over more than {RUN_UM} um)")
print("tm2_spacing: PASS, 0 violations")
