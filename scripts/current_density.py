#!/usr/bin/env python3
# Power grid current density
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

TOLERANCE_UM = 0.05
VIA_REACH_UM = 3.0
BUCKET_UM = 20.0


def fail(message):
    print(f"current_density: FAIL {message}")
    sys.exit(1)


root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
pdk = os.environ.get("PDK_ROOT", "")
parser = argparse.ArgumentParser(
    description="Check every segment of the supply grid against the kit's DC current density limits "
                "(DCCURRENTDENSITY AVERAGE in the technology LEF, in mA per um of width or mA per cut). "
                "Currents in amperes come from the NET.current.csv files that sign-off's IR analysis writes, "
                "and widths and cut counts from the layout's DEF and the LEFs of the cells and macros. "
                "Exits nonzero on a segment over its limit, an unparsed line, a via segment with no via "
                "nearby or a missing file.")
parser.add_argument("currents", nargs="*", help="NET.current.csv files; default: build/signoff_full/ir/*.current.csv")
parser.add_argument("--def", dest="def_file", help="the layout's DEF; default: the sign-off run's layout/final.def, "
                    "else the flow's 6_final.def")
parser.add_argument("--lef", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
parser.add_argument("--cell-lef", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"))
parser.add_argument("--macro-lef", default=os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef"),
                    help="folder of macro LEFs, one MASTER.lef each")
arguments = parser.parse_args()
if arguments.def_file is None:
    candidates = [os.path.join(root, "build/signoff_full/layout/final.def"),
                  os.path.join(root, "build/flow/results/ihp-sg13g2/recife_sme/base/6_final.def")]
    arguments.def_file = next((path for path in candidates if os.path.isfile(path)), candidates[0])
currents = arguments.currents or sorted(glob.glob(os.path.join(root, "build/signoff_full/ir/*.current.csv")))
if not currents:
    fail("no NET.current.csv given or found under build/signoff_full/ir")
for path in currents + [arguments.def_file, arguments.lef, arguments.cell_lef]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# limits from the technology LEF
limits = {}
minimum_widths = {}
cut_layers = set()
layer = None
for line in open(arguments.lef):
    fields = line.split()
    if fields[:1] == ["LAYER"] and len(fields) == 2:
        layer = fields[1]
    elif fields[:1] == ["END"] and len(fields) == 2 and fields[1] == layer:
        layer = None
    elif layer and fields[:1] == ["TYPE"] and "CUT" in fields:
        cut_layers.add(layer)
    elif layer and fields[:1] == ["WIDTH"] and len(fields) == 3 and fields[2] == ";":
        minimum_widths[layer] = float(fields[1])
    elif layer and fields[:1] == ["DCCURRENTDENSITY"]:
        if len(fields) < 4 or fields[1] != "AVERAGE" or fields[3] != ";":
            fail(f"unparsed DCCURRENTDENSITY for {layer}: {line.strip()}")
        limits[layer] = float(fields[2])
if not limits:
    fail(f"no DCCURRENTDENSITY in {arguments.lef}")
print("current_density: limits " + ", ".join(f"{name} {value:g} mA/{'cut' if name in cut_layers else 'um'}"
                                             for name, value in limits.items()))

# The cut layer between two metal layers, from the LEF's order.
metal_order = []
layer_order = []
for line in open(arguments.lef):
    fields = line.split()
    if fields[:1] == ["LAYER"] and len(fields) == 2 and fields[1] not in layer_order:
        layer_order.append(fields[1])
for index, name in enumerate(layer_order[1:-1], start=1):
    if name in cut_layers:
        metal_order.append((layer_order[index - 1], name, layer_order[index + 1]))
cut_between = {}
for below, cut, above in metal_order:
    cut_between[(below, above)] = cut
    cut_between[(above, below)] = cut

# DEF: units, via definitions, macro placements and the special wiring of each net
text = open(arguments.def_file).read()
match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
if not match:
    fail(f"no UNITS in {arguments.def_file}")
units = float(match.group(1))

section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
components = section.group(1) if section else ""

via_cuts = {}
via_boxes = {}
section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
for entry in (section.group(1).split(";") if section else []):
    fields = entry.split()
    if not fields:
        continue
    name = fields[1]
    if "+ VIARULE" in " ".join(fields):
        rule = dict(re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS)\s+([^+]+)", entry))
        if "CUTSIZE" not in rule or "LAYERS" not in rule:
            fail(f"unparsed via {name} in {arguments.def_file}")
        rows, columns = (int(value) for value in rule.get("ROWCOL", "1 1").split())
        cut_x, cut_y = (float(value) for value in rule["CUTSIZE"].split())
        space_x, space_y = (float(value) for value in rule.get("CUTSPACING", "0 0").split())
        below_x, below_y, above_x, above_y = (float(value) for value in rule.get("ENCLOSURE", "0 0 0 0").split())
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        layers = rule["LAYERS"].split()
        via_cuts[name] = rows * columns
        via_boxes[name] = {layers[0]: (width / 2 + below_x, height / 2 + below_y),
                           layers[2]: (width / 2 + above_x, height / 2 + above_y), "cut": layers[1]}
    else:
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rects:
            fail(f"unparsed via {name} in {arguments.def_file}")
        boxes = {}
        cuts = 0
        for layer_name, x1, y1, x2, y2 in rects:
            if layer_name in cut_layers:
                cuts += 1
                boxes["cut"] = layer_name
            else:
                boxes[layer_name] = (max(abs(float(x1)), abs(float(x2))), max(abs(float(y1)), abs(float(y2))))
        via_cuts[name] = cuts
        via_boxes[name] = boxes

# LEF vias of the technology, referenced by name from the wiring
lef_text = open(arguments.lef).read()
for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", lef_text, re.S | re.M):
    name, boxes, cuts, layer_name = match.group(1), {}, 0, None
    for line in match.group(0).splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer_name = fields[1]
        elif fields[:1] == ["RECT"] and layer_name:
            x1, y1, x2, y2 = (float(value) * units for value in fields[1:5])
            if layer_name in cut_layers:
                cuts += 1
                boxes["cut"] = layer_name
            else:
                boxes[layer_name] = (max(abs(x1), abs(x2)), max(abs(y1), abs(y2)))
    via_cuts[name] = cuts
    via_boxes[name] = boxes

# supply pins of cells and macros, from their LEFs
cell_sizes = {}
cell_pins = defaultdict(list)


def read_cell_lef(path):
    master = use = layer_name = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if fields[:1] == ["MACRO"]:
            master = fields[1]
        elif fields[:1] == ["SIZE"] and master:
            cell_sizes[master] = (float(fields[1]), float(fields[3]))
        elif fields[:1] == ["PIN"]:
            pin, use = fields[1], None
        elif fields[:1] == ["USE"]:
            use = fields[1]
        elif fields[:1] == ["LAYER"]:
            layer_name = fields[1]
        elif fields[:1] == ["RECT"] and use in ("POWER", "GROUND") and master:
            cell_pins[master].append((pin, layer_name, *(float(value) for value in fields[1:5])))
        elif fields[:1] == ["OBS"]:
            use = None


read_cell_lef(arguments.cell_lef)
for master in sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_\S+)\s", components, re.M))):
    path = os.path.join(arguments.macro_lef, master + ".lef")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    read_cell_lef(path)


def place(orientation, x, y, width, height, box):
    x1, y1, x2, y2 = box
    if orientation == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orientation == "FS":
        return x + x1, y + height - y2, x + x2, y + height - y1
    if orientation == "S":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    if orientation == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    fail(f"macro orientation {orientation} not handled")


# spatial index of rectangles: (layer) -> bucket -> [(x1, y1, x2, y2, kind, cuts)]
index = defaultdict(lambda: defaultdict(list))


def add(layer_name, box, kind, cuts=0):
    x1, y1, x2, y2 = box
    for bucket_x in range(int(x1 // BUCKET_UM), int(x2 // BUCKET_UM) + 1):
        for bucket_y in range(int(y1 // BUCKET_UM), int(y2 // BUCKET_UM) + 1):
            index[layer_name][(bucket_x, bucket_y)].append((x1, y1, x2, y2, kind, cuts))


def load_net(net):
    index.clear()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"no SPECIALNETS in {arguments.def_file}")
    body = None
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M):
        if entry.split()[:1] == [net]:
            body = entry
    if body is None:
        fail(f"net {net} not in the SPECIALNETS of {arguments.def_file}")
    wires = vias = 0

    # plain rectangles first, then the routed pieces
    for layer_name, x1, y1, x2, y2 in re.findall(
            r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        x1, y1, x2, y2 = (float(value) / units for value in (x1, y1, x2, y2))
        add(layer_name, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "wire")
        wires += 1
    body = re.sub(r"\+\s*RECT\s+\S+\s+\([^)]*\)\s+\([^)]*\)", " ", body)
    if "POLYGON" in body:
        fail(f"unparsed POLYGON in the wiring of {net}")
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", body)[1:]:
        part = part.strip().rstrip(";").strip()
        head = re.match(r"(\S+)\s+(\d+)", part)
        if not head:
            fail(f"unparsed wiring of {net}: {part[:80]}")
        layer_name, width = head.group(1), float(head.group(2)) / units
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        via_name = re.search(r"\)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+))?\s*$", part.strip())
        coordinates = []
        last = [None, None]
        for x, y in points:
            last = [last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units]
            coordinates.append(tuple(last))
        for start, end in zip(coordinates, coordinates[1:]):
            half = width / 2
            add(layer_name, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                             max(start[0], end[0]) + half, max(start[1], end[1]) + half), "wire")
            wires += 1
        if via_name and via_name.group(1) not in ("MASK",):
            name = via_name.group(1)
            if name not in via_boxes:
                fail(f"via {name} of {net} is not defined")
            repeat_x, repeat_y, step_x, step_y = (int(value) if value else 0 for value in via_name.groups()[1:])
            origins = [(coordinates[-1][0] + i * step_x / units, coordinates[-1][1] + j * step_y / units)
                       for i in range(max(repeat_x, 1)) for j in range(max(repeat_y, 1))]
            for x, y in origins:
                metals = [name_ for name_ in via_boxes[name] if name_ != "cut"]
                extent = [x, y, x, y]
                for metal in metals:
                    half_x, half_y = (value / units for value in via_boxes[name][metal])
                    box = (x - half_x, y - half_y, x + half_x, y + half_y)
                    add(metal, box, "via enclosure")
                    extent = [min(extent[0], box[0]), min(extent[1], box[1]), max(extent[2], box[2]),
                              max(extent[3], box[3])]
                add(via_boxes[name]["cut"], tuple(extent), "via", via_cuts[name])
                vias += 1
        elif len(coordinates) < 2:
            fail(f"unparsed wiring of {net}: {part[:80]}")

    # supply pins of the cells and macros on the net
    connected = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]))
    pins = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             components, re.M):
        master = match.group(2)
        if master not in cell_sizes:
            continue
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        for pin, layer_name, *box in cell_pins[master]:
            if (match.group(1), pin) not in connected and ("*", pin) not in connected:
                continue
            add(layer_name, place(match.group(5), x, y, *cell_sizes[master], box), "cell pin")
            pins += 1
    print(f"current_density: {net}: {wires} wire pieces, {vias} vias, {pins} supply pin shapes of cells and macros")


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def shapes_at(layer_name, x, y):
    return [box for box in index[layer_name].get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []) if inside(box, x, y)]


def vias_near(cut, x0, y0, x1, y1):
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    left, bottom = min(x0, x1) - VIA_REACH_UM, min(y0, y1) - VIA_REACH_UM
    right, top = max(x0, x1) + VIA_REACH_UM, max(y0, y1) + VIA_REACH_UM
    found = set()
    for bucket_x in range(int(left // BUCKET_UM), int(right // BUCKET_UM) + 1):
        for bucket_y in range(int(bottom // BUCKET_UM), int(top // BUCKET_UM) + 1):
            for box in index[cut].get((bucket_x, bucket_y), []):
                if box[0] <= right and box[2] >= left and box[1] <= top and box[3] >= bottom:
                    found.add(box)
    return sorted((math.hypot((box[0] + box[2]) / 2 - middle_x, (box[1] + box[3]) / 2 - middle_y), box[5])
                  for box in found)


# judge every segment
columns = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
failed = False
for path in currents:
    net = os.path.basename(path).split(".")[0]
    load_net(net)
    worst = {}
    over = []
    count = 0
    to_cells = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, layer1 = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                amperes = abs(float(row[6]))
                if len(row) != 7 or not math.isfinite(amperes):
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} unparsed: {','.join(row)}")
            count += 1
            milliamperes = amperes * 1e3
            where = ""
            if layer0 == layer1:
                # A shape's width is its narrow side. A segment within one shape takes the widest
                # shape that holds both ends; one that runs from a rail into a via's enclosure takes
                # the narrower of the two ends' widest shapes.
                # A segment with an end outside every supply shape is judged at the layer's minimum width.
                first = shapes_at(layer0, x0, y0)
                second = shapes_at(layer1, x1, y1)
                common = [box for box in first if box in second]
                if not first or not second:
                    if layer0 not in minimum_widths:
                        fail(f"{path} line {number}: no {layer0} shape holds ({x0}, {y0}) to ({x1}, {y1})")
                    width = minimum_widths[layer0]
                    to_cells += 1
                    if to_cells <= 3:
                        print(f"current_density: {net} line {number} off the supply shapes: {layer0} ({x0}, {y0}) "
                              f"to ({x1}, {y1})")
                    where = f"off the supply shapes, at {width:g} um"
                elif common:
                    width = max(min(box[2] - box[0], box[3] - box[1]) for box in common)
                    where = f"{width:g} um wide"
                else:
                    width = min(max(min(box[2] - box[0], box[3] - box[1]) for box in shapes) for shapes in (first, second))
                    where = f"{width:g} um wide"
                key = layer0
                density = milliamperes / width
                limit = limits.get(layer0)
            else:
                cut = cut_between.get((layer0, layer1))
                if cut is None:
                    fail(f"{path} line {number}: no cut layer between {layer0} and {layer1}")
                # The solver joins a via to the nearest nodes of its two layers, which can lie a few um
                # away, so the segment takes the nearest via of its cut layer.
                candidates = vias_near(cut, x0, y0, x1, y1)
                if not candidates:
                    fail(f"{path} line {number}: no {cut} via near ({x0}, {y0}) to ({x1}, {y1})")
                key = cut
                density = milliamperes / candidates[0][1]
                where = f"{candidates[0][1]} cuts"
                limit = limits.get(cut)
            if limit is None:
                fail(f"no DCCURRENTDENSITY for {key}")
            ratio = density / limit
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, density, limit, x0, y0, where)
            if ratio > 1.0:
                over.append((ratio, key, density, limit, x0, y0, where))
    if count == 0:
        fail(f"{path} holds no segment")
    print(f"current_density: {net}: {count} segments from {path}, {to_cells} of them off the supply shapes "
          "and judged at the layer's minimum width")
    for key in sorted(worst, key=lambda name: layer_order.index(name) if name in layer_order else 99):
        ratio, density, limit, x, y, where = worst[key]
        unit = "mA/cut" if key in cut_layers else "mA/um"
        print(f"current_density: {net} {key:10s} worst {density:.4f} {unit} of {limit:g} ({100 * ratio:.1f}%) "
              f"at ({x:.2f}, {y:.2f}), {where}")
    for ratio, key, density, limit, x, y, where in sorted(over, reverse=True)[:10]:
        print(f"current_density: {net} {key} over the limit at ({x:.2f}, {y:.2f}), {where}: {density:.4f} of {limit:g}")
    if over:
        print(f"current_density: {net}: {len(over)} segments over their limit")
        failed = True
if failed:
    fail("segments over the DC current density limit")
print("current_density: PASS")
