#!/usr/bin/env python3
# Window activity for every pin of the netlist
import re
import sys
from collections import defaultdict

if len(sys.argv) != 6:
    sys.exit("usage: idle_power.py RAW.saif NETLIST.v FROM_NS TO_NS OUT.saif")
source, netlist, start, end, target = sys.argv[1], sys.argv[2], int(sys.argv[3]) * 1000, int(sys.argv[4]) * 1000, sys.argv[5]
window = end - start
SCOPE = ["power_tb", "bench", "dut"]


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


# read the raw SAIF
text = open(source).read()
if "(TIMESCALE 1ps)" not in text or f"(DURATION {end})" not in text:
    fail(f"unexpected timescale or duration in {source}")
nets = {}
pins = {}
path = []
token = re.compile(r"\(INSTANCE\s+(\S+)|\(NET|\(\s*((?:\\.|[^\s()\\])+)\s+\(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) "
                   r"\(TB \d+\) \(TC (\d+)\)\s*\)|\)|\(")
depth = []
for match in token.finditer(text):
    if match.group(1):
        path.append(match.group(1).replace("\\", ""))
        depth.append("instance")
    elif match.group(0) == "(NET":
        depth.append("net")
    elif match.group(2):
        # Verilator counts T0 from time 0, so the time before the window is taken out.
        low, high, toggles = int(match.group(3)) - start, int(match.group(4)), int(match.group(5))
        if low < 0 or low + high != window:
            fail(f"T0 and T1 of {match.group(2)} do not cover the window")
        name = match.group(2).replace("\\", "")
        if path == SCOPE:
            nets[name] = (low, high, toggles)
        elif path[:3] == SCOPE and len(path) == 4:
            pins[(path[3], name)] = (low, high, toggles)
    elif match.group(0) == ")":
        if depth and depth.pop() == "instance":
            path.pop()
    else:
        depth.append("other")
if not nets:
    fail(f"no net of {'/'.join(SCOPE)} in {source}")

# read the netlist
text = open(netlist).read()
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
connections = defaultdict(list)
for match in instance_pattern.finditer(text):
    instance = match.group(2).lstrip("\\")
    for pin, net in pin_pattern.findall(match.group(3)):
        if not re.match(r"\d+'[bh]", net):
            connections[net.lstrip("\\")].append((instance, pin))
ports = set()
for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.split(","):
        name = name.strip()
        if bus:
            high, low = (int(value) for value in bus[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            ports.add(name)

# nets joined by assign share one activity
alias = {}


def find(name):
    while alias.get(name, name) != name:
        name = alias[name]
    return name


for left, right in re.findall(r"^\s*assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;", text, re.M):
    if not re.match(r"\d+'[bh]", right):
        alias[find(left.lstrip("\\"))] = find(right.lstrip("\\"))

# activity of each net: its own entry, else a traced pin on it
activity = {}
for net, durations in nets.items():
    activity[find(net)] = durations
for net, members in connections.items():
    if find(net) not in activity:
        for member in members:
            if member in pins:
                activity[find(net)] = pins[member]
                break


# Only brackets are escaped: read_saif finds no instance whose '$' or '.' is escaped.
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def entry(name, durations):
    low, high, toggles = durations
    return f"({escape(name)} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"


# OpenSTA's read_saif takes only pins, so each net's activity is written for every pin on it.
by_instance = defaultdict(list)
total = annotated = 0
for net, members in connections.items():
    durations = activity.get(find(net))
    for instance, pin in members:
        total += 1
        if durations:
            annotated += 1
            by_instance[instance].append(entry(pin, durations))
lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', '(TIMESCALE 1ps)',
         f'(DURATION {window})']
lines += [f"(INSTANCE {name}" for name in SCOPE]
lines.append("(NET")
lines += [entry(port, activity[find(port)]) for port in sorted(ports) if find(port) in activity]
lines.append(")")
for instance, entries in by_instance.items():
    lines += [f"(INSTANCE {escape(instance)}", "(NET"] + entries + ["))"]
lines += [")"] * (len(SCOPE) + 1)
open(target, "w").write("\n".join(lines) + "\n")
print(f"idle_power: {target}: {len(nets)} nets traced, {annotated} of {total} cell pins given an activity "
      f"({100 * annotated / max(total, 1):.1f}%)")
