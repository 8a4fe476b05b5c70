#!/usr/bin/env python3
# Hand-off view check
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SECTIONS = ["lef", "gds", "netlist", "spef", "liberty", "sdc"]
CORNERS = {
    "slow_1p08V_125C": {"scale": "1.12", "voltage": 1.08, "temperature": 125.0},
    "typ_1p20V_25C": {"scale": "1", "voltage": 1.20, "temperature": 25.0},
    "fast_1p32V_m40C": {"scale": "0.88", "voltage": 1.32, "temperature": -40.0},
}
MACROS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLOCKS = ["clk", "apb_pclk"]
TIMING_COMMANDS = {"create_clock", "set_input_delay", "set_output_delay", "set_max_delay", "set_case_analysis"}
MODES = {"func": {"clk": 6.667, "apb_pclk": 20.0}, "func_135": {"clk": 7.407, "apb_pclk": 20.0}, "shift": {"clk": 40.0, "apb_pclk": 40.0}}

# The model is compared with the block's own timing at the model's conditions, so only the
# Liberty file's five digits and the linear interpolation of the output tables can part them.
TIME_TOLERANCE_NS = 0.020
CAPACITANCE_TOLERANCE = 0.03
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01

results = {"passed": 0, "failed": 0}
printing = threading.Lock()


# Sessions report from their own threads, so every line goes out whole.
def say(text):
    with printing:
        print(text, flush=True)


def verdict(section, item, ok, detail):
    say(f"{'PASS' if ok else 'FAIL'} {section} {item}: {detail}")
    results["passed" if ok else "failed"] += 1
    return ok


def read_facts(path):
    facts = []
    with open(path) as handle:
        for line in handle:
            facts.append(line.rstrip("\n").split("\t"))
    return facts


# openroad sessions of scripts/check_views.tcl
class Sessions:
    def __init__(self, arguments):
        self.arguments = arguments
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=3)
        self.jobs = {}

    def start(self, name, role, **settings):
        environment = dict(os.environ, CHECK_VIEWS_ROLE=role, CHECK_VIEWS_DIR=self.arguments.views,
                           CHECK_VIEWS_ODB=self.arguments.odb, CHECK_VIEWS_PLATFORM=self.arguments.platform,
                           CHECK_VIEWS_FACTS=os.path.join(self.arguments.work, f"{name}.tsv"))
        environment.update({f"CHECK_VIEWS_{key.upper()}": value for key, value in settings.items()})
        self.jobs[name] = self.pool.submit(self.run, name, role, environment)

    def run(self, name, role, environment):
        say(f"check_views: session {name} started")
        log = os.path.join(self.arguments.work, f"{name}.log")
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(self.arguments.threads), "-exit",
                   os.path.join(ROOT, "scripts", "check_views.tcl")]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"{name} did not finish: {error}"
        with open(log) as handle:
            done = f"check_views: {role} done" in handle.read()
        say(f"check_views: session {name} ended with status {status}")
        if status != 0 or not done:
            return None, f"{name} failed with status {status} (see {log})"
        return read_facts(environment["CHECK_VIEWS_FACTS"]), ""

    def get(self, section, name):
        facts, error = self.jobs[name].result()
        if facts is None:
            verdict(section, "session", False, error)
        return facts


def need(section, paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    return verdict(section, "files", not missing,
                   f"missing {', '.join(os.path.basename(path) for path in missing)}" if missing
                   else f"{len(paths)} files present")


# database facts
def database(facts):
    found = {"ports": {}, "lef_pins": {}, "obstructions": {}, "masters": {}}
    for fact in facts:
        kind = fact[0]
        if kind == "port":
            found["ports"][fact[1]] = fact[2:]
        elif kind == "lef_pin":
            found["lef_pins"][fact[1]] = fact[2:]
        elif kind == "lef_obstruction":
            found["obstructions"].setdefault(fact[1], []).append([float(value) for value in fact[2:]])
        elif kind == "master":
            found["masters"][fact[1]] = int(fact[2])
        elif kind in ("die", "core", "lef_size"):
            found[kind] = [float(value) for value in fact[1:]]
        elif kind == "instances":
            found["instances"], found["physical"] = int(fact[1]), int(fact[2])
        elif kind == "supply_connections":
            found["supply"] = {fact[1]: int(fact[2]), fact[3]: int(fact[4])}
        elif kind == "signal_nets":
            found["signal_nets"], found["routed_nets"] = int(fact[1]), int(fact[2])
    return found


def check_lef(block):
    width, height = block["die"][2] - block["die"][0], block["die"][3] - block["die"][1]
    size = block["lef_size"]
    verdict("lef", "size", abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
            f"SIZE {size[0]:.2f} x {size[1]:.2f} um, die {width:.2f} x {height:.2f} um")
    aspect = size[0] / size[1]
    core = block["core"]
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    verdict("lef", "aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
            f"outline {aspect:.3f}:1, core {core_aspect:.3f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE})")

    # signal pins against the block's terminals
    ports = {name: fields for name, fields in block["ports"].items() if fields[1] == "SIGNAL"}
    pins = {name: fields for name, fields in block["lef_pins"].items() if fields[1] == "SIGNAL"}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if ports[name][0] != pins[name][0])
    verdict("lef", "pins", not missing and not extra and not turned,
            f"{len(pins)} signal pins for {len(ports)} ports; missing {missing or 'none'}, extra {extra or 'none'}, "
            f"direction changed {turned or 'none'}")
    moved = sorted(name for name in set(ports) & set(pins) if ports[name][2] != pins[name][2])
    verdict("lef", "pin_layers", not moved,
            f"layers differ on {moved}" if moved else "every pin on its port's layer")
    shifted = sorted(name for name in set(ports) & set(pins) if ports[name][3] != pins[name][3])
    verdict("lef", "pin_sides", not shifted,
            f"sides differ on {shifted}" if shifted else "every pin on its port's side")
    for side in ("west", "east", "north", "south"):
        names = sorted(name for name, fields in pins.items() if fields[3] == side)
        layers = sorted({fields[2] for fields in pins.values() if fields[3] == side})
        say(f"check_views: lef {side} edge, {len(names)} pins on {', '.join(layers) or 'no layer'}")

    # supply pins and layers
    supplies = {name: fields for name, fields in block["lef_pins"].items() if fields[1] in ("POWER", "GROUND")}
    good = sorted(supplies) == ["VDD", "VSS"]
    for name, fields in supplies.items():
        expected = block["ports"].get(name)
        good = good and fields[2] == "TopMetal1" and expected is not None and fields[4] == expected[4]
        say(f"check_views: lef {name} {fields[1]} on {fields[2]}, {fields[4]} shapes "
              f"(database {expected[4] if expected else 'none'})")
    verdict("lef", "supply", good, "VDD and VSS on TopMetal1 only, shape for shape as in the database")
    covered = []
    for layer in SIGNAL_LAYERS:
        boxes = block["obstructions"].get(layer, [])
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        covered.append(f"{layer} {len(boxes)} ({100 * area / (width * height):.1f}% of the outline)")
    verdict("lef", "obstructions", all(block["obstructions"].get(layer) for layer in SIGNAL_LAYERS),
            ", ".join(covered))
    top = [name for name, fields in block["lef_pins"].items() if "TopMetal2" in fields[2].split(",")]
    top_obstructions = block["obstructions"].get("TopMetal2", [])
    verdict("lef", "topmetal2", not top and not top_obstructions,
            f"{len(top)} pins and {len(top_obstructions)} obstructions on TopMetal2; other layers obstructed: "
            f"{', '.join(sorted(set(block['obstructions']) - set(SIGNAL_LAYERS))) or 'none'}")


def check_gds(path, block):
    try:
        import klayout.db as db
    except ImportError:
        return verdict("gds", "reader", False, "the klayout module is not available (run with $PYTHON_EXE)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return verdict("gds", "reader", False, f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    verdict("gds", "top", tops == ["recife_sme"], f"top cells {tops}")
    if "recife_sme" not in tops:
        return False
    top = layout.cell("recife_sme")

    # cells placed in the top cell, arrays counted by element
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[name] = placed.get(name, 0) + count
    macros = {name: placed.get(name, 0) for name in MACROS}
    expected = {name: block["masters"].get(name, 0) for name in MACROS}
    verdict("gds", "macros", macros == expected and all(macros.values()),
            f"references {macros}, database {expected}")
    fill = {name: count for name, count in placed.items() if name.startswith("sg13g2_fill")}
    expected_fill = {name: count for name, count in block["masters"].items() if name.startswith("sg13g2_fill")}

    # layer numbers from the kit's map
    map_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    filler, topmetal2 = set(), set()
    try:
        for line in open(map_file):
            fields = line.split()
            if len(fields) == 4 and fields[1] == "FILL":
                filler.add((int(fields[2]), int(fields[3])))
            if len(fields) == 4 and fields[0] == "TopMetal2":
                topmetal2.add(int(fields[2]))
    except (OSError, ValueError) as error:
        return verdict("gds", "reader", False, f"cannot read the layer map {map_file}: {error}")
    filler_shapes, topmetal2_shapes = 0, 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        if (info.layer, info.datatype) in filler or info.layer in topmetal2:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
        if (info.layer, info.datatype) in filler:
            filler_shapes += count
        if info.layer in topmetal2:
            topmetal2_shapes += count
    verdict("gds", "fill", fill == expected_fill and sum(fill.values()) > 0,
            f"fill cells {sum(fill.values())} {fill}, database {sum(expected_fill.values())}; "
            f"{filler_shapes} shapes on the kit's filler layers")
    counted = {name: placed.get(name, 0) for name in block["masters"]}
    differ = {name: (count, block["masters"][name]) for name, count in counted.items() if count != block["masters"][name]}
    verdict("gds", "instances", not differ,
            f"{sum(counted.values())} instances of the database's {len(counted)} masters, database {block['instances']}; "
            f"counts differ for {differ or 'none'}")
    box = top.dbbox()
    die = block["die"]
    verdict("gds", "bbox", all(abs(a - b) < 0.001 for a, b in zip((box.left, box.bottom, box.right, box.top), die)),
            f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, die {die}")
    verdict("gds", "topmetal2", topmetal2_shapes == 0, f"{topmetal2_shapes} TopMetal2 shapes through the hierarchy")


def check_netlists(block, plain, powered):
    logic = block["instances"] - block["physical"]
    for name, facts in (("recife_sme.v", plain), ("recife_sme_pg.v", powered)):
        if facts is None:
            continue
        found = {fact[0]: fact[1:] for fact in facts if fact[0] != "supply_connections"}
        supply = {fact[1]: int(fact[2]) for fact in facts if fact[0] == "supply_connections"}
        instances = int(found["instances"][0])
        verdict("netlist", "instances", instances == logic,
                f"{name}: {instances} instances, database {logic} ({block['instances']} less {block['physical']} "
                f"without a signal pin)")
        ports = int(found["ports"][0])
        signal_ports = sum(1 for fields in block["ports"].values() if fields[1] == "SIGNAL")
        expected = len(block["ports"]) if facts is powered else signal_ports
        verdict("netlist", "ports", ports == expected, f"{name}: {ports} ports, expected {expected}")
        expected_supply = block["supply"] if facts is powered else {"VDD": 0, "VSS": 0}
        verdict("netlist", "supply", supply == expected_supply,
                f"{name}: supply pin connections {supply}, expected {expected_supply}")


def check_spef(views, block):
    paths = {corner: os.path.join(views, f"recife_sme_{corner}.spef") for corner in CORNERS}
    if not need("spef", list(paths.values())):
        return
    digests, nets = {}, {}
    for corner, path in paths.items():
        hasher = hashlib.sha256()
        unit, design, count = None, None, 0
        with open(path, "rb") as handle:
            for line in handle:
                if line.startswith(b"*C_UNIT"):
                    unit = line.split()[1].decode()
                    continue
                if line.startswith(b"*DATE"):
                    continue
                if line.startswith(b"*DESIGN "):
                    design = line.split()[1].decode().strip('"')
                if line.startswith(b"*D_NET"):
                    count += 1
                hasher.update(line)
        digests[corner] = hasher.hexdigest()
        nets[corner] = count
        verdict("spef", "c_unit", unit == CORNERS[corner]["scale"] and design == "recife_sme",
                f"{corner}: *C_UNIT {unit} PF (expected {CORNERS[corner]['scale']}), design {design}, {count} nets")
    verdict("spef", "nets", len(set(nets.values())) == 1 and block["routed_nets"] in nets.values(),
            f"{sorted(set(nets.values()))} nets in the three corners, {block['routed_nets']} routed signal nets in the "
            f"database ({block['signal_nets'] - block['routed_nets']} more have one pin and no wire)")
    verdict("spef", "content", len(set(digests.values())) == 1,
            "the corners differ only in *C_UNIT" if len(set(digests.values())) == 1
            else "the corners differ beyond *C_UNIT")


# Liberty reading: groups, simple and complex attributes
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments, self.attributes, self.groups = kind, arguments, {}, []


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if token.strip() and not token.startswith("/*")
              and token != "\\\n"]
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                body(child)
                position += 1
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = arguments
        return group

    top = body(Group("file", []))
    if position != len(tokens) or len(top.groups) != 1:
        raise ValueError("unbalanced groups")
    return top.groups[0]


def numbers(value):
    return [float(item) for item in ",".join(value).replace('"', "").split(",") if item.strip()]


def table_at(group, load):
    values = numbers(group.attributes["values"])
    if "index_1" not in group.attributes:
        return values[0]
    index = numbers(group.attributes["index_1"])
    for at in range(len(index) - 1):
        if load <= index[at + 1] or at == len(index) - 2:
            share = (load - index[at]) / (index[at + 1] - index[at])
            return values[at] + share * (values[at + 1] - values[at])
    return values[0]


def model_figures(path):
    library = parse_liberty(open(path).read())
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].arguments != ["recife_sme"]:
        raise ValueError("the library holds no single cell recife_sme")
    pins, buses = {}, 0
    for group in cells[0].groups:
        if group.kind == "bus":
            buses += 1
            pins.update({pin.arguments[0]: pin for pin in group.groups if pin.kind == "pin"})
        elif group.kind == "pin":
            pins[group.arguments[0]] = group
    figures = {}
    for name, pin in pins.items():
        figures[("direction", name)] = pin.attributes.get("direction")
        figures[("capacitance", name)] = float(pin.attributes.get("capacitance", "nan"))
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", name)
            for table in timing.groups:
                edge = "rise" if table.kind.startswith(("rise", "cell_rise")) else "fall"
                if kind in ("setup_rising", "hold_rising") and table.kind.endswith("_constraint"):
                    figures[(kind.split("_")[0], name, edge)] = (related, table)
                elif kind == "rising_edge" and table.kind.startswith("cell_"):
                    figures[("clock_to_output", name, edge)] = (related, table)
                elif kind in ("min_clock_tree_path", "max_clock_tree_path") and table.kind.startswith("cell_"):
                    figures[(kind[:3], name, edge)] = table
    return library, figures, len(pins) + buses


def interface(port):
    for prefix, name in (("s_", "sample"), ("m_", "moment"), ("apb_", "APB"), ("scan_", "scan")):
        if port.startswith(prefix):
            return name
    return "other"


def check_liberty(views, corner, facts, block):
    item = corner
    path = os.path.join(views, f"recife_sme_{corner}.lib")
    try:
        library, model, pin_count = model_figures(path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        return verdict("liberty", item, False, f"cannot read {path}: {error}")
    wanted = CORNERS[corner]
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    verdict("liberty", item, abs(voltage - wanted["voltage"]) < 1e-6 and abs(temperature - wanted["temperature"]) < 1e-6
            and library.attributes.get("time_unit") == "1ns" and library.attributes.get("capacitive_load_unit") == ["1", "pF"],
            f"library {library.arguments[0]} at {voltage} V, {temperature} C, time unit "
            f"{library.attributes.get('time_unit')}, capacitance unit {library.attributes.get('capacitive_load_unit')}")
    read_pins = [int(fact[1]) for fact in facts if fact[0] == "model_pins"]
    ports = {name: fields[0] for name, fields in block["ports"].items() if fields[1] == "SIGNAL"}
    directions = {name: (model.get(("direction", name)) or "").upper() for name in ports}
    turned = sorted(name for name in ports if directions[name] != ports[name])
    supplies = sorted(name for name, fields in block["ports"].items() if fields[1] != "SIGNAL"
                      and ("capacitance", name) not in model)
    verdict("liberty", item, read_pins == [pin_count] and not turned and not supplies,
            f"{pin_count} pins and buses, {read_pins[0] if read_pins else 'none'} as OpenSTA reads them; "
            f"signal ports missing or turned {turned or 'none'}, supply pins missing {supplies or 'none'}")

    # port figures, model against block
    say(f"check_views: liberty {corner}, model/block in ns, within {TIME_TOLERANCE_NS * 1000:.0f} ps")
    block_figures = {}
    latency = {}
    loads = {}
    for fact in facts:
        if fact[0] in ("setup", "hold"):
            block_figures[(fact[0], fact[1], fact[2])] = (float(fact[3]), fact[4])
        elif fact[0] == "clock_to_output":
            block_figures[("clock_to_output", fact[1], fact[2])] = (float(fact[3]), fact[4])
            loads[fact[1]] = float(fact[5])
        elif fact[0] == "latency":
            latency.setdefault(fact[1], []).append(float(fact[2]))
    misses = []
    worst = {}
    largest = 0.0
    compared_ports = sorted({key[1] for key in block_figures})
    for port in compared_ports:
        cells = []
        for check in ("setup", "hold", "clock_to_output"):
            for edge in ("rise", "fall"):
                key = (check, port, edge)
                if key not in block_figures:
                    continue
                block_value, clock = block_figures[key]
                if key not in model or model[key][0] != clock:
                    misses.append(f"{check} {edge} of {port} missing from the model")
                    cells.append(f"{check} {edge} -/{block_value:.4f}")
                    continue
                table = model[key][1]
                model_value = table_at(table, loads.get(port, 0.0))
                largest = max(largest, abs(model_value - block_value))
                if abs(model_value - block_value) > TIME_TOLERANCE_NS:
                    misses.append(f"{check} {edge} of {port}: model {model_value:.4f}, block {block_value:.4f} ns")
                cells.append(f"{check} {edge} {model_value:.4f}/{block_value:.4f}")
                group = (interface(port), check)
                worst[group] = max(worst.get(group, model_value), model_value)
        say(f"  {port:16s} " + ", ".join(cells))
    extra = sorted({key[1] for key in model if key[0] in ("setup", "hold", "clock_to_output")} - set(compared_ports))
    say(f"check_views: liberty {corner}, model arcs not compared: {', '.join(extra) or 'none'} "
          f"(reset inputs, timed by their set_max_delay)")
    misses += [f"{port} has arcs in the model and none in the block" for port in extra
               if port not in ("rst_n", "apb_presetn")]

    # clock pins and insertion delay
    for clock in CLOCKS:
        block_capacitance = ([float(fact[2]) for fact in facts if fact[0] == "clock_capacitance" and fact[1] == clock]
                             or [float("nan")])[0]
        model_capacitance = model.get(("capacitance", clock), float("nan"))
        if not abs(model_capacitance - block_capacitance) <= CAPACITANCE_TOLERANCE * block_capacitance:
            misses.append(f"{clock} capacitance: model {model_capacitance}, block {block_capacitance}")
        say(f"  {clock:16s} capacitance {model_capacitance:.4f}/{block_capacitance:.4f} pF"
              f" (within {CAPACITANCE_TOLERANCE:.0%})")
        for fact in (fact for fact in facts if fact[0] == "insertion" and fact[1] == clock):
            edge = fact[2]
            for side, block_value in (("min", float(fact[3])), ("max", float(fact[4]))):
                table = model.get((side, clock, edge))
                model_value = table_at(table, 0.0) if table else float("nan")
                if not abs(model_value - block_value) <= TIME_TOLERANCE_NS:
                    misses.append(f"{side} insertion {edge} of {clock}: model {model_value:.4f}, block {block_value:.4f}")
                say(f"  {clock:16s} insertion {side} {edge} {model_value:.4f}/{block_value:.4f}")
        if clock in latency:
            say(f"check_views: liberty {corner}, {clock} reaches the port endpoints after "
                  f"{min(latency[clock]):.3f} to {max(latency[clock]):.3f} ns (skew {max(latency[clock]) - min(latency[clock]):.3f} ns, "
                  f"no derate)")
    for (name, check), value in sorted(worst.items()):
        say(f"check_views: liberty {corner}, {name} ports, largest {check.replace('_', ' ')} {value:.3f} ns")
    verdict("liberty", item, not misses and bool(compared_ports),
            f"{len(compared_ports)} ports compared, largest difference {largest * 1000:.1f} ps; " + ("; ".join(misses[:8]) + (" ..." if len(misses) > 8 else "")
                                                         if misses else "every figure within tolerance"))


def check_sdc(views, block, sessions):
    paths = {mode: os.path.join(views, f"recife_sme_{mode}.sdc") for mode in MODES}
    for mode, path in paths.items():
        text = open(path).read()
        sourced = re.findall(r"^\s*(source|at_mean_arrival|mean_clock_arrival)\b.*$", text, re.M) + \
            re.findall(r"\[(at_mean_arrival|mean_clock_arrival)\b", text)
        verdict("sdc", "self_contained", not sourced, f"{mode}: {len(text.splitlines())} lines, "
                f"helper calls {sorted(set(sourced)) or 'none'}")
        named = set()
        for line in text.replace("\\\n", " ").splitlines():
            if line.split(" ", 1)[0] in TIMING_COMMANDS:
                named |= {port for group in re.findall(r"get_ports \{([^}]*)\}", line) for port in group.split()}
                named |= set(re.findall(r"get_ports ([^\s{}\[\]]+)", line))
        signals = {name for name, fields in block["ports"].items() if fields[1] == "SIGNAL"}
        loose = sorted(signals - named)
        verdict("sdc", "ports", not loose, f"{mode}: {len(signals & named)} of {len(signals)} ports constrained; "
                f"none for {loose or 'none'}")
        view = sessions.get("sdc", f"constraints_view_{mode}")
        source = sessions.get("sdc", f"constraints_source_{mode}")
        if view is None or source is None:
            continue
        for fact in (fact for fact in view if fact[0] == "mean"):
            say(f"check_views: sdc {mode}, mean arrival of {fact[1]} at {fact[2]}: {float(fact[3]):.3f} ns")
        for fact in (fact for fact in view if fact[0] == "reference"):
            say(f"check_views: sdc {mode}, {fact[1]} counts from {fact[2]}, {float(fact[4]) * 1000:+.0f} ps "
                  f"from the mean arrival at {fact[3]}")
        clocks = {fact[1]: float(fact[2]) for fact in view if fact[0] == "clock"}
        verdict("sdc", "clocks", clocks == MODES[mode], f"{mode}: {clocks}, expected {MODES[mode]}")
        for side in ("setup", "hold"):
            written = [float(fact[2]) for fact in view if fact[0] == "slack" and fact[1] == side]
            original = [float(fact[2]) for fact in source if fact[0] == "slack" and fact[1] == side]
            same = written and original and abs(written[0] - original[0]) <= TIME_TOLERANCE_NS
            verdict("sdc", "slack", bool(same), f"{mode} worst {side} slack over the three corners: view {written}, "
                    f"project SDC {original} ns")


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the database they came from.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--platform", required=True, help="run-time platform, for the standard-cell Liberty and LEF")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", default=",".join(SECTIONS))
    arguments = parser.parse_args()
    arguments.views = os.path.abspath(arguments.views)
    arguments.odb = os.path.abspath(arguments.odb)
    arguments.platform = os.path.abspath(arguments.platform)
    os.makedirs(arguments.work, exist_ok=True)
    sections = arguments.only.split(",")
    unknown = set(sections) - set(SECTIONS)
    if unknown:
        say(f"check_views: unknown sections {sorted(unknown)}")
        return 1
    say(f"check_views: {arguments.views} against {arguments.odb}, sections {', '.join(sections)}")
    if not os.path.isfile(arguments.odb):
        verdict("views", "database", False, f"{arguments.odb} not found")
        return 1

    # start the sessions that the sections need
    files = {
        "lef": ["recife_sme.lef"], "gds": ["recife_sme.gds"], "netlist": ["recife_sme.v", "recife_sme_pg.v"],
        "liberty": [f"recife_sme_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")],
        "sdc": [f"recife_sme_{mode}.sdc" for mode in MODES] + ["recife_sme_typ_1p20V_25C.spef"], "spef": [],
    }
    present = {section: section == "spef" or need(section, [os.path.join(arguments.views, name) for name in files[section]])
               for section in sections}
    sessions = Sessions(arguments)
    sessions.start("database", "database")
    if present.get("netlist"):
        sessions.start("netlist_plain", "netlist", netlist=os.path.join(arguments.views, "recife_sme.v"))
        sessions.start("netlist_pg", "netlist", netlist=os.path.join(arguments.views, "recife_sme_pg.v"))
    if present.get("liberty"):
        for corner in CORNERS:
            sessions.start(f"timing_{corner}", "timing", corner=corner)
    if present.get("sdc"):
        for mode in MODES:
            sessions.start(f"constraints_view_{mode}", "constraints", sdc=os.path.join(arguments.views, f"recife_sme_{mode}.sdc"))
            sessions.start(f"constraints_source_{mode}", "constraints", sdc=os.path.join(ROOT, "flow", "sdc", f"recife_sme_{mode}.sdc"))

    # check each view as its sessions end
    facts = sessions.get("views", "database") if "database" in sessions.jobs else None
    block = database(facts) if facts else None
    if block is None:
        verdict("views", "database", False, "no database facts, so no view can be compared")
    else:
        if present.get("lef"):
            check_lef(block)
        if present.get("gds"):
            check_gds(os.path.join(arguments.views, "recife_sme.gds"), block)
        if present.get("netlist"):
            check_netlists(block, sessions.get("netlist", "netlist_plain"), sessions.get("netlist", "netlist_pg"))
        if present.get("spef"):
            check_spef(arguments.views, block)
        if present.get("liberty"):
            for corner in CORNERS:
                corner_facts = sessions.get("liberty", f"timing_{corner}")
                if corner_facts is not None:
                    check_liberty(arguments.views, corner, corner_facts, block)
                else:
                    verdict("liberty", corner, False, "no timing figures for this corner")
        if present.get("sdc"):
            check_sdc(arguments.views, block, sessions)
    sessions.pool.shutdown(wait=True)
    say(f"views-check: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] or not results["passed"] else 0


if __name__ == "__main__":
    sys.exit(main())
