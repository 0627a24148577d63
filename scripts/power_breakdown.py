#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import gzip
import json
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE = 0.005
FREE_RUNNING = 0.99
QUIET = 0.01
MINIMUM_FIT = 0.9

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
CLASSES = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
           ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"),
           ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
           ("macro", "macro_power_mw"), ("pad", "pad_power_mw"), ("total", "power_mw")]

UNITS = [("u_intake", "intake"), ("u_seq.u_twiddle", "transform and lanes"), ("g_lane", "transform and lanes"),
         ("u_xbar", "crossbar"), ("u_peak", "peak search"), ("u_refit", "refit"),
         ("u_seq.u_rowfactor", "row factor"), ("u_seq", "sequencer"), ("u_atom_out", "atom output"),
         ("u_ring", "ring"), ("u_core_rst_sync", "reset synchronizers"),
         ("u_ring_rst_sync", "reset synchronizers")]
UNIT_ORDER = ["intake", "transform and lanes", "crossbar", "peak search", "refit", "row factor", "sequencer",
              "atom output", "ring", "reset synchronizers"]
FLOW = "flow-added"
UNATTRIBUTED = "logic without a unit"
ROLES = ["clock buffers", "clock gates", "registers", "macros, Liberty", "macros, fixed", "logic",
         "repair and hold buffers", "port buffers", "tie", "fill, decap and tap"]

FLOW_NAMES = re.compile(r"^(clkbuf_|clknet_|clock_macro_|clock_trunk_|FILLER_|PHY_EDGE_ROW_|TAP_|ANTENNA_|spare_)"
                        r"|^(rebuffer|hold|fanout|load_slew|split|clone|wire|max_cap|remap|input|output)\d+$")
SYNTH_NAMES = re.compile(r"^_\d+_(_eco\d+|_\d+)?$|^eco\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|hold|fanout|load_slew|split|clone|wire|max_cap)\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", file=LOG, flush=True)


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def unit_of(name):
    path = re.sub(r"\[\d+\]", "", name)
    for prefix, unit in UNITS:
        if path == prefix or path.startswith(prefix + "."):
            return unit
    return None


def group_of(name):
    path = name.split("$")[0]
    *scopes, last = path.split(".")
    scopes = [re.sub(r"\[\d+\]", "[*]", scope) for scope in scopes]
    return ".".join(scopes + [re.sub(r"(\[\d+\])+$", "", last)])


# Sign-off figures and limits

def read_report(folder):
    path = need(folder / "report.json")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: figures lack {', '.join(missing)}")
    return data


def read_limits(path):
    with open(need(path), "rb") as handle:
        limits = tomllib.load(handle)
    fixed = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) for value in fixed.values()):
        raise Failure(f"{path}: [power] macro_mw holds a value that is not a number")
    return fixed


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed number in {line.strip()!r}")
            if abs(values[3] - sum(values[:3])) > 1e-15 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values[0], values[1], values[2])
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    pins = {}
    depth = 0
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if depth:
                depth += text.count("{") - text.count("}")
                continue
            match = ACTIVITY.match(text)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    value = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed number in {text!r}")
                if pins.get(name, value) != value:
                    raise Failure(f"{path}:{number}: {name} is set twice to different values")
                pins[name] = value
                continue
            # Skip the loop that applies the table, and nothing else
            if text.startswith("foreach ") and text.endswith("{"):
                depth = text.count("{") - text.count("}")
                continue
            if text.strip():
                raise Failure(f"{path}:{number}: unparsed line {text!r}")
    if depth:
        raise Failure(f"{path}: file ends inside a block")
    return pins


def read_clock_groups(path):
    clocks, groups = {}, defaultdict(set)
    text = need(path).read_text()
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3:
            groups[fields[1]].add(fields[2])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), int(fields[3]))
    if not clocks or "SCRIPT FINISHED" not in text:
        raise Failure(f"{path}: no clocks, or the script did not finish")
    return clocks, groups


# Liberty views

def liberty_paths(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        raise Failure(f"{folder / 'power' / 'power.tcl'}: no library list")
    paths = []
    for text in re.findall(r'"([^"]+)"', match.group(1)):
        # Take the folder's own copy of a macro view, so that a moved folder still reads
        local = folder / "power" / Path(text).name
        paths.append((local, True) if local.is_file() else (need(Path(text)), False))
    return paths


def read_liberty(paths):
    cells, macros = {}, {}
    token = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
                       r'|^\s*(direction|clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*"?(\w+)'
                       r'|^\s*(clock_gating_integrated_cell|ff|latch|statetable)\b', re.M)
    for path, is_macro in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1) == "cell":
                cell = {"pins": {}, "icg": False, "sequential": False, "macro": is_macro, "start": match.start()}
                cells[match.group(2)] = cell
                pin = None
            elif match.group(1) and cell is not None:
                pin = cell["pins"].setdefault(match.group(2), {})
            elif match.group(3) and pin is not None:
                pin.setdefault(match.group(3), match.group(4))
            elif match.group(5) and cell is not None:
                cell["icg" if match.group(5) == "clock_gating_integrated_cell" else "sequential"] = True
        if is_macro:
            for name, cell in cells.items():
                if cell["macro"] and name not in macros:
                    macros[name] = clock_energy(path, text, name, cell)
    for cell in cells.values():
        cell["inputs"] = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        cell["outputs"] = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
        cell["clock"] = next((name for name, pin in cell["pins"].items()
                              if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true"), None)
    return cells, macros


def clock_energy(path, text, name, cell):
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise Failure(f"{path}: units other than 1 pF and 1 V are not handled")
    clock = next((pin for pin, info in cell["pins"].items() if info.get("clock") == "true"), None)
    start = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(clock or "")}"?\s*\)', re.M).search(text, cell["start"])
    if clock is None or start is None:
        raise Failure(f"{path}: macro {name} has no clock pin")
    end = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, start.end())
    block = text[start.end():end.start() if end else len(text)]
    energies = []
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', block)
        if not match:
            raise Failure(f"{path}: no {kind} on {name}/{clock}")
        values = [float(value) for value in match.group(1).split(",")]
        # Use a single energy per edge, which holds only while the table does not depend on the slew
        if max(values) - min(values) > 0.01 * abs(max(values)):
            raise Failure(f"{path}: {kind} of {name}/{clock} depends on the slew, which is not handled")
        energies.append(sum(values) / len(values))
    return clock, sum(energies) / 2 * 1e-12


# Routed netlist

def read_netlist(path, cells):
    text = need(path).read_text()
    instances, ports = {}, {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
    for statement in text.split(";"):
        body = statement.strip()
        word = body.split(None, 1)[0] if body else ""
        if word in ("", "endmodule", "module", "wire"):
            continue
        if word in ("input", "output"):
            match = re.fullmatch(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body)
            if not match:
                raise Failure(f"{path}: unparsed declaration {body[:80]!r}")
            if match.group(2) is None:
                ports[match.group(4)] = word
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{match.group(4)}[{bit}]"] = word
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", body, re.S)
        if not match or match.group(1) not in cells:
            raise Failure(f"{path}: unparsed statement or cell without Liberty {body[:80]!r}")
        cell, name, text_pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if connection.sub("", text_pins).strip(", \n\t"):
            raise Failure(f"{path}: unparsed connection in {name}")
        pins = []
        for pin, nets in connection.findall(text_pins):
            if nets.startswith("{"):
                bits = [net.strip() for net in nets[1:-1].split(",")]
                pins += [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]
            elif nets:
                pins.append((pin, nets))
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances, ports


def connect(instances, ports, cells):
    driver, loads = {}, defaultdict(list)
    for name, (cell, pins) in instances.items():
        info = cells[cell]["pins"]
        for pin, net in pins:
            direction = (info.get(pin) or info.get(pin.split("[")[0]) or {}).get("direction")
            if direction == "output":
                if net in driver:
                    raise Failure(f"net {net} has two drivers")
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise Failure(f"pin {name}/{pin} of {cell} has no direction in Liberty")
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)
        else:
            loads[port].append((None, port))
    return driver, loads


def pin_activity(activity, name, pin):
    if f"{name}.{pin}" not in activity:
        raise Failure(f"no activity for {name}.{pin}")
    return activity[f"{name}.{pin}"]


def is_buffer(info):
    return not (info["icg"] or info["sequential"] or info["macro"]) \
        and len(info["inputs"]) == 1 and len(info["outputs"]) == 1


# Trace the clocks to their pins
def trace_clocks(roots, instances, cells, loads):
    network, sinks, stray = set(), {}, []
    outputs = {name: {pin: net for pin, net in pins if pin in cells[cell]["outputs"]}
               for name, (cell, pins) in instances.items()}
    for root in roots:
        stack, seen = [(root, None)], {root}
        while stack:
            net, gate = stack.pop()
            for name, pin in loads.get(net, []):
                if name is None:
                    stray.append((root, pin))
                    continue
                info = cells[instances[name][0]]
                if info["icg"] and pin == info["clock"]:
                    network.add(name)
                    following = [(next_net, name) for next_net in outputs[name].values()]
                elif is_buffer(info):
                    network.add(name)
                    following = [(next_net, gate) for next_net in outputs[name].values()]
                elif pin == info["clock"]:
                    sinks[name] = (root, gate)
                    following = []
                else:
                    stray.append((root, f"{name}/{pin}"))
                    following = []
                for next_net, next_gate in following:
                    if next_net not in seen:
                        seen.add(next_net)
                        stack.append((next_net, next_gate))
    return network, sinks, stray


# Attribute synthesized logic to units
def attribute_logic(instances, cells, driver, kinds, units, network):
    reached = defaultdict(set)
    inputs = {name: [net for pin, net in pins if pin != cells[cell]["clock"] and pin not in cells[cell]["outputs"]]
              for name, (cell, pins) in instances.items()}
    by_unit = defaultdict(list)
    for name in instances:
        if kinds[name] == "unit":
            by_unit[units[name]].append(name)
    for unit, members in by_unit.items():
        stack = [net for name in members for net in inputs[name]]
        seen = set(stack)
        while stack:
            source = driver.get(stack.pop())
            if source is None or source[0] is None or source[0] in network:
                continue
            name = source[0]
            if kinds[name] == "synth":
                reached[name].add(unit)
            elif kinds[name] != "flow":
                continue
            for net in inputs[name]:
                if net not in seen:
                    seen.add(net)
                    stack.append(net)

    # Fall back to the launching units
    for name in instances:
        if kinds[name] != "synth" or reached.get(name):
            continue
        stack, seen = list(inputs[name]), set(inputs[name])
        while stack:
            source = driver.get(stack.pop())
            if source is None or source[0] is None or source[0] in network:
                continue
            if kinds[source[0]] == "unit":
                reached[name].add(units[source[0]])
                continue
            for net in inputs[source[0]]:
                if net not in seen:
                    seen.add(net)
                    stack.append(net)
    return reached


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[index]) + [vector[index]] for index in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-300:
            raise Failure("register power fit is singular")
        for row in range(size):
            if row != column:
                scale = rows[row][column] / rows[column][column]
                rows[row] = [a - scale * b for a, b in zip(rows[row], rows[column])]
    return [rows[index][size] / rows[index][index] for index in range(size)]


# Register clock-pin energy
def fit_clock_energy(samples):
    columns = 3
    matrix = [[sum(sample[0][i] * sample[0][j] for sample in samples) for j in range(columns)] for i in range(columns)]
    vector = [sum(sample[0][i] * sample[1] for sample in samples) for i in range(columns)]
    coefficients = solve(matrix, vector)
    mean = sum(sample[1] for sample in samples) / len(samples)
    residual = sum((sample[1] - sum(c * x for c, x in zip(coefficients, sample[0]))) ** 2 for sample in samples)
    spread = sum((sample[1] - mean) ** 2 for sample in samples)
    return coefficients, 1 - residual / spread if spread else 0.0


class Table:
    def __init__(self, title, label, columns, note, primary=None):
        self.title, self.label, self.columns, self.note, self.primary = title, label, columns, note, primary
        self.rows = {}

    def add(self, label, *values):
        self.rows[label] = list(values)


def analyse(folder, limits):
    progress(f"reading {folder}")
    inputs = ["report.json", "power/instances.tsv", "power/power.tcl", "power/clocks.log", "activity/activity.tcl",
              "layout/final.v"]
    missing = [name for name in inputs if not (folder / name).is_file()]
    if missing:
        raise Failure(f"missing file {', '.join(str(folder / name) for name in missing)}")
    report = read_report(folder)
    figures = report["figures"]
    instances_tsv = read_instances(folder / "power" / "instances.tsv")
    progress(f"instances.tsv: {len(instances_tsv)} instances")
    activity = read_activity(folder / "activity" / "activity.tcl")
    progress(f"activity.tcl: {len(activity)} pins and ports")
    clock_periods, groups = read_clock_groups(folder / "power" / "clocks.log")
    cells, macro_cells = read_liberty(liberty_paths(folder))
    progress(f"Liberty: {len(cells)} cells, macros {', '.join(sorted(macro_cells))}")
    netlist, ports = read_netlist(folder / "layout" / "final.v", cells)
    driver, loads = connect(netlist, ports, cells)
    progress(f"netlist: {len(netlist)} instances, {len(driver)} driven nets")

    # Match the netlist to the power table
    extra = [name for name in netlist if name not in instances_tsv]
    absent = [name for name, row in instances_tsv.items() if name not in netlist and not PHYSICAL_CELLS.match(row[0])]
    if extra or absent:
        raise Failure(f"netlist and instances.tsv differ: {len(extra)} only in the netlist ({extra[:3]}), "
                      f"{len(absent)} only in the table ({absent[:3]})")
    for name, (cell, pins) in netlist.items():
        if cell != instances_tsv[name][0]:
            raise Failure(f"{name} is {cell} in the netlist and {instances_tsv[name][0]} in instances.tsv")

    # Sort instances by origin
    kinds, units = {}, {}
    for name, (cell, *_) in instances_tsv.items():
        unit = unit_of(name) if "." in name else None
        if unit:
            kinds[name], units[name] = "unit", unit
        elif "." in name:
            raise Failure(f"{name}: no unit for this hierarchy")
        elif FLOW_NAMES.match(name) or PHYSICAL_CELLS.match(cell):
            kinds[name], units[name] = "flow", FLOW
        elif SYNTH_NAMES.match(name):
            kinds[name] = "synth"
        else:
            raise Failure(f"{name}: the name matches no naming rule")
        if cell not in cells and not PHYSICAL_CELLS.match(cell):
            raise Failure(f"{name}: cell {cell} has no Liberty")
        info = cells.get(cell)
        if info and info["sequential"] and not info["icg"] and not REGISTER_CELLS.match(cell):
            raise Failure(f"{name}: sequential cell {cell} is neither a register nor a clock gate")

    # Report the spare cells, which count with the flow's cells
    spares = [row for name, row in instances_tsv.items() if name.startswith("spare_")]
    if spares:
        progress(f"spare cells: {len(spares)}, {sum(sum(row[1:4]) for row in spares) * 1e3:.4f} mW, "
                 f"leakage {sum(row[3] for row in spares) * 1e6:.3f} uW")

    # Trace the clock network
    roots = sorted(clock_periods)
    for root in roots:
        if root not in ports or root not in activity:
            raise Failure(f"clock port {root} is missing from the netlist or the activity")
    network, sinks, stray = trace_clocks(roots, netlist, cells, loads)
    progress(f"clock network: {len(network)} cells, {len(sinks)} clock pins, {len(stray)} other loads")
    if network != groups.get("clock", set()):
        difference = sorted(network ^ groups.get("clock", set()))
        raise Failure(f"clock network differs from the sign-off list in clocks.log: {len(difference)} cells, "
                      f"{difference[:3]}")

    reached = attribute_logic(netlist, cells, driver, kinds, units, network)
    split = sum(1 for name in reached if len(reached[name]) > 1)
    unattributed = [name for name in netlist if kinds[name] == "synth" and not reached.get(name)]
    progress(f"logic: {len(reached)} cells attributed, {split} shared between units, "
             f"{len(unattributed)} without a unit")

    # Sum power by unit and by role
    unit_power = defaultdict(lambda: [0.0] * 6)
    role_power = defaultdict(lambda: [0.0] * 5)
    fixed_by_instance = {}
    totals = [0.0, 0.0, 0.0]
    logic_by_unit = defaultdict(float)
    for name, (cell, internal, switching, leakage) in instances_tsv.items():
        totals = [totals[0] + internal, totals[1] + switching, totals[2] + leakage]
        info = cells.get(cell, {})
        is_macro = cell in macro_cells
        if PHYSICAL_CELLS.match(cell):
            role = "fill, decap and tap"
        elif is_macro:
            role = "macros, Liberty"
        elif info["icg"]:
            role = "clock gates"
        elif name in network:
            role = "clock buffers"
        elif REGISTER_CELLS.match(cell):
            role = "registers"
        elif cell.startswith("TIE"):
            role = "tie"
        elif PORT_NAMES.match(name):
            role = "port buffers"
        elif REPAIR_NAMES.match(name):
            role = "repair and hold buffers"
        else:
            role = "logic"
        row = role_power[role]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        if kinds[name] == "synth":
            shares = sorted(reached.get(name, ())) or [UNATTRIBUTED]
        else:
            shares = [units[name]]
        for unit in shares:
            row = unit_power[unit]
            weight = 1 / len(shares)
            row[0] += weight
            if is_macro:
                row[4] += internal + switching + leakage
            else:
                row[1] += internal * weight
                row[2] += switching * weight
                row[3] += leakage * weight
            if role == "logic":
                logic_by_unit[unit] += (internal + switching + leakage) * weight
        # The sign-off command adds the limits file's macro_mw to each macro on top of its Liberty power
        if is_macro:
            if cell not in limits:
                raise Failure(f"no [power] macro_mw for {cell} in the limits file")
            fixed_by_instance[name] = limits[cell] * 1e-3
            unit_power[units[name]][5] += fixed_by_instance[name]
    fixed = sum(fixed_by_instance.values())
    role_power["macros, fixed"] = [len(fixed_by_instance), 0.0, 0.0, 0.0, fixed]

    # Registers and macro clock pins
    registers = {}
    for name, (cell, pins) in netlist.items():
        info = cells[cell]
        if not (REGISTER_CELLS.match(cell) or info["macro"]):
            continue
        if name not in sinks:
            raise Failure(f"clock pin of {name} is not reached from a clock port")
        root, gate = sinks[name]
        record = {"cell": cell, "unit": units[name], "root": root, "gate": gate,
                  "clock": pin_activity(activity, name, info["clock"])[0], "root_toggles": activity[root][0]}
        if info["macro"]:
            record["enable"] = pin_activity(activity, name, "ce_in")[1]
            record["write"] = pin_activity(activity, name, "we_in")[1]
        else:
            connected = [pin for pin, net in pins]
            record["data"] = pin_activity(activity, name, "D")[0] if "D" in connected else 0.0
            record["output"] = max((pin_activity(activity, name, pin)[0] for pin in info["outputs"]
                                    if pin in connected), default=0.0)
        registers[name] = record

    # Fit the clock term rather than read it from Liberty, because the register views split the
    # clock pin's power over when conditions and both supply pins.

    samples = [((record["clock"] / 1e9, record["data"] / 1e9, record["output"] / 1e9),
                instances_tsv[name][1] * 1e6) for name, record in registers.items() if "data" in record]
    coefficients, quality = fit_clock_energy(samples)
    if quality < MINIMUM_FIT or coefficients[0] <= 0:
        raise Failure(f"register internal power does not fit the toggles (R2 {quality:.3f}, "
                      f"clock term {coefficients[0]:.3f})")
    clock_energy_fj = coefficients[0]
    for name, record in registers.items():
        if "data" in record:
            record["clock_w"] = clock_energy_fj * 1e-15 * record["clock"]
        else:
            record["clock_w"] = macro_cells[record["cell"]][1] * record["clock"]
            if record["clock_w"] > instances_tsv[name][1] * 1.001:
                raise Failure(f"{name}: clock-pin power above the instance's internal power")
    progress(f"register clock pin: {clock_energy_fj:.3f} fJ a toggle (fit R2 {quality:.4f})")

    # Reconcile with the sign-off figures
    mw = 1e3
    liberty_total = sum(totals)
    clock_role = sum(sum(role_power[role][1:]) for role in ("clock buffers", "clock gates"))
    register_role = sum(role_power["registers"][1:])
    macro_liberty = sum(role_power["macros, Liberty"][1:])
    rest = liberty_total - clock_role - register_role - macro_liberty
    checks = [
        ("internal", "internal_power_mw", totals[0], True),
        ("switching", "switching_power_mw", totals[1], True),
        ("leakage", "leakage_power_mw", totals[2], True),
        ("total, instances.tsv only", "power_mw", liberty_total, False),
        ("total, with fixed macro figures", "power_mw", liberty_total + fixed, True),
        ("macro, Liberty and fixed", "macro_power_mw", macro_liberty + fixed, True),
        ("clock, clock network cells", "clock_power_mw", clock_role, True),
        ("sequential, registers", "sequential_power_mw", register_role, True),
        ("combinational, the rest", "combinational_power_mw", rest, True),
        ("units, sum of rows", "power_mw", sum(sum(row[1:]) for row in unit_power.values()), True),
    ]
    reconcile = Table("Reconciliation", "figure",
                      [("report mW", "mw"), ("breakdown mW", "mw"), ("difference mW", "mw"),
                       ("difference %", "pct"), ("checked", "text")],
                      "Every checked row must agree within 0.5 % (0.005 mW for a zero figure), or the "
                      "script fails. The row of instances.tsv alone is shown unchecked, because the table "
                      "holds only the macros' Liberty power and the sign-off command adds the limits "
                      f"file's fixed macro_mw per instance ({fixed * mw:.2f} mW over "
                      f"{len(fixed_by_instance)} macros) to the macro class and the total.")
    failed = []
    for label, key, value, checked in checks:
        reference = figures[key]
        difference = value * mw - reference
        relative = 100 * difference / reference if reference else 0.0
        good = abs(difference) <= (TOLERANCE * abs(reference) if reference else TOLERANCE)
        if checked and not good:
            failed.append(label)
        reconcile.add(label, reference, value * mw, difference, relative,
                      ("pass" if good else "FAIL") if checked else "no")
    pad = figures["pad_power_mw"]
    reconcile.add("pad, no pad cells", pad, 0.0, -pad, 0.0, "pass" if abs(pad) <= TOLERANCE else "FAIL")
    if abs(pad) > TOLERANCE:
        failed.append("pad")

    total = figures["power_mw"]

    def share(value):
        return 100 * value * mw / total if total else 0.0

    # Classes of the power check
    classes = Table("Power by class", "class", [("mW", "mw"), ("share %", "pct")],
                    "These are the power check's own figures from report.json. Internal, switching and "
                    "leakage power cover the Liberty models only and add up to "
                    f"{sum(figures[key] for key in FIGURES[1:4]):.2f} mW. The clock, sequential, combinational, "
                    "macro and pad classes add up to the "
                    "total, because the macro class also holds the fixed macro figures.", primary=0)
    for label, key in CLASSES:
        classes.add(label, figures[key], 100 * figures[key] / total if total else 0.0)

    # Units
    by_unit = Table("Power by unit", "unit",
                    [("cells", "count"), ("internal mW", "mw"), ("switching mW", "mw"), ("leakage mW", "mw"),
                     ("macro Liberty mW", "mw"), ("macro fixed mW", "mw"), ("total mW", "mw"),
                     ("share %", "pct")],
                    "Cells with a hierarchical name belong to the unit of their top instance "
                    "(u_seq.u_twiddle goes with the lanes, u_seq.u_rowfactor is the row factor). "
                    "Synthesis flattens the logic and names it _NNNNNN_, so such a cell, and every ECO "
                    "cell, is given to the units whose registers, clock gates or macros it feeds, walking "
                    "back from their data inputs through logic and repair buffers to the launching "
                    f"registers. A cell that feeds several units is split evenly among them ({split} cells), "
                    "and logic that only feeds output ports goes to the units whose registers launch it. "
                    "Clock tree, trunk and macro clock buffers, repair, hold and port buffers, the "
                    "layout flow's remapped logic (remapN), fill, decap and tap cells make up the flow-added row. "
                    "The internal, switching and leakage columns leave the macros out, and the macro "
                    "columns show their Liberty power and the fixed macro_mw figure apart.", primary=6)
    for unit in UNIT_ORDER + [FLOW, UNATTRIBUTED]:
        if unit not in unit_power:
            continue
        row = unit_power[unit]
        value = sum(row[1:])
        by_unit.add(unit, round(row[0]), row[1] * mw, row[2] * mw, row[3] * mw, row[4] * mw, row[5] * mw,
                    value * mw, share(value))
    unknown = set(unit_power) - set(UNIT_ORDER) - {FLOW, UNATTRIBUTED}
    if unknown:
        raise Failure(f"units outside the list: {sorted(unknown)}")
    row = [sum(values) for values in zip(*unit_power.values())]
    by_unit.add("total", round(row[0]), row[1] * mw, row[2] * mw, row[3] * mw, row[4] * mw, row[5] * mw,
                sum(row[1:]) * mw, share(sum(row[1:])))

    # Roles
    by_role = Table("Power by cell role", "role",
                    [("cells", "count"), ("internal mW", "mw"), ("switching mW", "mw"), ("leakage mW", "mw"),
                     ("fixed mW", "mw"), ("total mW", "mw"), ("share %", "pct")],
                    "Roles are assigned in this order: fill, decap and tap masters, macros (the cells of "
                    "the Liberty views in the sign-off folder), clock gates (ICG), clock buffers (every "
                    "buffer or inverter on the path from a clock port to a clock pin, traced in the routed "
                    "netlist and compared with the list in clocks.log), registers (DFF, SDF, DHL and DLL "
                    "masters), tie cells, port buffers (inputN, outputN), repair and hold buffers "
                    "(rebufferN, holdN, fanoutN, load_slewN and the like). Everything else is logic, "
                    "including the layout flow's remapN cells and synthesized buffers on data nets. The clock "
                    "roles add up to the clock class, registers to the sequential class and the roles "
                    "below macros to the combinational class.", primary=5)
    for role in ROLES:
        row = role_power.get(role, [0, 0.0, 0.0, 0.0, 0.0])
        value = sum(row[1:])
        by_role.add(role, row[0], row[1] * mw, row[2] * mw, row[3] * mw, row[4] * mw, value * mw, share(value))
    row = [sum(values) for values in zip(*role_power.values())]
    by_role.add("total", row[0] - len(fixed_by_instance), row[1] * mw, row[2] * mw, row[3] * mw, row[4] * mw,
                sum(row[1:]) * mw, share(sum(row[1:])))

    # Clock gating
    gating = Table("Clock gating on the workload", "unit",
                   [("registers", "count"), ("behind a gate", "count"), ("gates", "count"),
                    ("held still %", "pct"), ("clock-pin mW", "mw")],
                   "Held still is the share of clock cycles in which a gate keeps a register's clock pin "
                   "from toggling, that is 1 less the pin's toggle rate over its clock port's rate, "
                   "averaged over the unit's registers. Each register is measured against the clock port "
                   "that reaches it, so the ring's ring_clk registers against ring_clk. Clock-pin power is the registers' internal power that "
                   f"goes with clock toggles, {clock_energy_fj:.3f} fJ a toggle from a least-squares fit of "
                   "every register's internal power to its clock, data and output toggle rates "
                   f"(R2 {quality:.4f}). It leaves out the clock tree that drives the pins.", primary=4)
    gates_by_unit = defaultdict(int)
    for name, (cell, *_) in instances_tsv.items():
        if cells.get(cell, {}).get("icg"):
            gates_by_unit[units[name]] += 1
    plain = {name: record for name, record in registers.items() if "data" in record}
    for unit in UNIT_ORDER + ["total"]:
        members = [record for record in plain.values() if unit in (record["unit"], "total")]
        if not members:
            continue
        still = sum(1 - record["clock"] / record["root_toggles"] for record in members) / len(members)
        gating.add(unit, len(members), sum(1 for record in members if record["gate"]),
                   sum(gates_by_unit.values()) if unit == "total" else gates_by_unit[unit], 100 * still,
                   sum(record["clock_w"] for record in members) * mw)

    macros = Table("SRAM macros", "macro",
                   [("cell", "text"), ("held still %", "pct"), ("ce_in duty %", "pct"), ("we_in duty %", "pct"),
                    ("clock-pin mW", "mw"), ("idle clock mW", "mw"), ("Liberty mW", "mw"), ("fixed mW", "mw")],
                   "The duty of ce_in and we_in is their static probability, so ce_in duty is the share "
                   "of cycles in which the macro is accessed. Clock-pin power is the Liberty clock-pin "
                   "energy times the pin's toggle rate, and idle clock power is the part of it spent in "
                   "clocked cycles without an access. Note that the macro Liberty views charge the clock pin "
                   "whether or not ce_in is asserted.", primary=4)
    macro_records = {name: record for name, record in registers.items() if "enable" in record}

    # Count as idle the clocked cycles without an access, which a clock gate on the enable removes
    def idle_clock(record):
        clocked = record["clock"] / record["root_toggles"]
        return record["clock_w"] * max(0.0, clocked - record["enable"]) / clocked if clocked > 0 else 0.0

    for name in sorted(macro_records):
        record = macro_records[name]
        liberty = sum(instances_tsv[name][1:])
        macros.add(name, record["cell"], 100 * (1 - record["clock"] / record["root_toggles"]),
                   100 * record["enable"], 100 * record["write"], record["clock_w"] * mw,
                   idle_clock(record) * mw, liberty * mw, fixed_by_instance[name] * mw)
    clock_pins = sum(record["clock_w"] for record in macro_records.values())
    idle_pins = sum(idle_clock(record) for record in macro_records.values())
    enable = sum(record["enable"] for record in macro_records.values()) / max(len(macro_records), 1)
    write = sum(record["write"] for record in macro_records.values()) / max(len(macro_records), 1)
    macros.add("total", "", 100 * sum(1 - record["clock"] / record["root_toggles"]
                                      for record in macro_records.values()) / max(len(macro_records), 1),
               100 * enable, 100 * write, clock_pins * mw, idle_pins * mw, macro_liberty * mw, fixed * mw)

    # Idle activity
    idle = Table("Idle activity by unit", "unit",
                 [("registers", "count"), ("free-running", "count"), ("clock-pin mW", "mw"),
                  ("data toggles %", "pct"), ("quiet", "count"), ("logic mW", "mw")],
                 "Free-running registers are clocked in at least 99 % of the cycles of their clock. Data "
                 "toggles is the mean output toggle rate of these registers per clock cycle, and quiet "
                 "counts those whose output changes in fewer than 1 % of the cycles. Logic is the power "
                 "of the combinational cells given to the unit. A free-running register with a high data "
                 "rate, or a unit with much logic power, toggles on every cycle whether or not a later "
                 "stage uses the result. These figures are a measure from activity on the workload, not "
                 "a proof of use, so you must read the RTL before gating anything.", primary=2)
    for unit in UNIT_ORDER:
        members = [record for record in plain.values() if record["unit"] == unit]
        if not members:
            continue
        running = [record for record in members if record["clock"] >= FREE_RUNNING * record["root_toggles"]]
        rate = sum(2 * record["output"] / record["root_toggles"] for record in running) / max(len(running), 1)
        quiet = sum(1 for record in running if 2 * record["output"] / record["root_toggles"] < QUIET)
        idle.add(unit, len(members), len(running), sum(record["clock_w"] for record in running) * mw,
                 100 * rate, quiet, logic_by_unit[unit] * mw)

    group_rows = defaultdict(list)
    for name, record in plain.items():
        group_rows[group_of(name)].append((name, record))
    ranked = []
    for group, members in group_rows.items():
        running = [(name, record) for name, record in members
                   if record["clock"] >= FREE_RUNNING * record["root_toggles"]]
        if not running:
            continue
        clock_w = sum(record["clock_w"] for name, record in running)
        rate = sum(2 * record["output"] / record["root_toggles"] for name, record in running) / len(running)
        power = sum(sum(instances_tsv[name][1:]) for name, record in running)
        ranked.append((clock_w, group, members[0][1]["unit"], len(members), len(running), rate, power))
    ranked.sort(reverse=True)
    return {"report": report, "folder": folder, "failed": failed, "tables": [classes, by_unit, by_role, gating, macros,
            idle], "reconcile": reconcile, "ranked": ranked, "clock_pins": clock_pins, "enable": enable,
            "idle_pins": idle_pins, "stray": stray, "unattributed": unattributed,
            "macros": len(macro_records)}


def group_table(ranked, count):
    table = Table("Largest free-running register groups", "register group",
                  [("unit", "text"), ("registers", "count"), ("free-running", "count"), ("clock-pin mW", "mw"),
                   ("data toggles %", "pct"), ("register mW", "mw")],
                  "Groups are named by the RTL register with the bit index and the synthesis suffix taken "
                  "off, and generate indices shown as [*]. They are ranked by the clock-pin power of their "
                  "free-running registers. Register power is the whole internal, switching and leakage "
                  "power of those registers. A group with a low data rate spends its clock power on "
                  "cycles in which it holds its value.", primary=3)
    for clock_w, group, unit, members, running, rate, power in ranked[:count]:
        table.add(group, unit, members, running, clock_w * 1e3, 100 * rate, power * 1e3)
    return table


def cell_text(value, kind):
    if value is None:
        return "n/a"
    if kind == "mw":
        return f"{value:.2f}".replace("-0.00", "0.00")
    if kind == "pct":
        return f"{value:.1f}".replace("-0.0", "0.0")
    if kind == "count":
        return f"{value:d}" if isinstance(value, int) else f"{value:.0f}"
    return str(value)


def render(table, before=None):
    headers = [table.label]
    rows = []
    if before is None:
        headers += [name for name, kind in table.columns]
        for label, values in table.rows.items():
            rows.append([label] + [cell_text(value, kind) for value, (name, kind) in zip(values, table.columns)])
    else:
        for name, kind in table.columns:
            headers += [name] if kind == "text" else [f"{name}, before", f"{name}, after"]
        if table.primary is not None:
            headers.append("change")
        labels = list(table.rows) + [label for label in before.rows if label not in table.rows]
        for label in labels:
            new, old = table.rows.get(label), before.rows.get(label)
            row = [label]
            for index, (name, kind) in enumerate(table.columns):
                if kind == "text":
                    texts = [cell_text(values[index], kind) for values in (old, new) if values]
                    row.append(texts[0] if len(set(texts)) == 1 else " / ".join(texts))
                else:
                    row += [cell_text(old[index] if old else None, kind), cell_text(new[index] if new else None, kind)]
            if table.primary is not None:
                change = new[table.primary] - old[table.primary] if new and old else None
                row.append(cell_text(change, table.columns[table.primary][1]))
            rows.append(row)
    widths = [max(len(row[index]) for row in rows + [headers]) for index in range(len(headers))]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    lines = [table.title, "-" * len(table.title), "", wrap(table.note), "", border, line(headers), border]
    lines += [line(row) for row in rows]
    lines += [border, ""]
    return "\n".join(lines)


def wrap(text):
    # Keep a figure and its per cent sign on one line
    return textwrap.fill(text.replace(" %", "\0%"), 100).replace("\0%", " %")


def describe(result):
    report = result["report"]
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"].get("power", {}).get("items", [])}
    text = (f"The sign-off run {report.get('name')} of {report.get('top')} in {result['folder']} ended with "
            f"the verdict {report.get('verdict')}{' as a release run' if report.get('release') else ''}. "
            f"Its power check gives {items.get('total', 'no total line')}, with core_clk at "
            f"{figures.get('period_core_clk_ns', 'n/a')} ns and ring_clk at "
            f"{figures.get('period_ring_clk_ns', 'n/a')} ns over {figures.get('workload_ns', 'n/a')} ns "
            "of the workload.")
    notes = [item for item in report["checks"].get("power", {}).get("notes", [])]
    if notes:
        text += " The check notes that " + " and that ".join(notes) + "."
    return text


def summary(result):
    report = result["report"]
    figures = report["figures"]
    return (f"The {result['macros']} SRAM macros' clock pins take {result['clock_pins'] * 1e3:.2f} mW "
            f"({100 * result['clock_pins'] * 1e3 / figures['power_mw']:.1f} % of {figures['power_mw']:.2f} mW), "
            f"while ce_in is asserted in {100 * result['enable']:.1f} % of the cycles on average, so "
            f"{result['idle_pins'] * 1e3:.2f} mW of it is spent in cycles without an access.")


def write_document(results, groups):
    if len(results) == 1:
        result = results[0]
        title = f"Power breakdown of {result['report'].get('name')}"
        parts = [title, "=" * len(title), "", wrap(describe(result)), "", wrap(summary(result)), ""]
        for table in result["tables"]:
            parts.append(render(table))
        parts.append(render(group_table(result["ranked"], groups)))
        parts.append(render(result["reconcile"]))
    else:
        before, after = results
        title = f"Power breakdown of {before['report'].get('name')} against {after['report'].get('name')}"
        parts = [title, "=" * len(title), ""]
        for prefix, result in (("Before: ", before), ("After: ", after)):
            parts += [wrap(prefix + describe(result)), "", wrap(prefix + summary(result)), ""]
        for new, old in zip(after["tables"], before["tables"]):
            parts.append(render(new, old))
        parts.append(render(group_table(after["ranked"], groups), group_table(before["ranked"], groups)))
        parts.append(render(after["reconcile"], before["reconcile"]))
    extra = []
    for result, prefix in zip(results, ["Before: ", "After: "] if len(results) == 2 else [""]):
        if result["stray"]:
            extra.append(f"{prefix}In {result['report'].get('name')}, {len(result['stray'])} clock loads are "
                         f"neither clock pins nor clock buffers, for example {result['stray'][0][1]}.")
        if result["unattributed"]:
            extra.append(f"{prefix}In {result['report'].get('name')}, {len(result['unattributed'])} synthesized "
                         "cells are neither fed by nor feeding any unit, such as tie cells and the buffers "
                         f"from them to output ports, and are shown as {UNATTRIBUTED}.")
    if extra:
        parts += ["Notes", "-----", "", wrap(" ".join(extra)), ""]
    return "\n".join(parts)


def main():
    global LOG
    parser = argparse.ArgumentParser(description="Break down a sign-off run's power by unit, role and clock gating.")
    parser.add_argument("folder", nargs="?", type=Path, help="sign-off output folder")
    parser.add_argument("--before", type=Path, help="sign-off output folder for the before columns")
    parser.add_argument("--after", type=Path, help="sign-off output folder for the after columns")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff" / "che.limits.toml")
    parser.add_argument("--out", type=Path, help="write the document here instead of to stdout")
    parser.add_argument("--groups", type=int, default=15, help="register groups to list")
    args = parser.parse_args()
    LOG = sys.stdout if args.out else sys.stderr
    if bool(args.before) != bool(args.after) or bool(args.folder) == bool(args.before):
        parser.error("give either one folder, or --before and --after")
    try:
        limits = read_limits(args.limits)
        folders = [args.folder] if args.folder else [args.before, args.after]
        results = [analyse(folder, limits) for folder in folders]
        document = write_document(results, args.groups)
    except Failure as error:
        print(f"FAIL power_breakdown: {error}", file=LOG)
        return 1
    except Exception as error:
        print(f"FAIL power_breakdown: {type(error).__name__}: {error}", file=LOG)
        raise
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(document)
    else:
        print(document)
    failed = [f"{result['report'].get('name')}: {label}" for result in results for label in result["failed"]]
    if failed:
        print(f"FAIL power_breakdown: sums do not reconcile within 0.5 % ({'; '.join(failed)})", file=LOG)
        return 1
    progress(f"register groups listed: {min(args.groups, len(results[-1]['ranked']))}")
    print(f"PASS power_breakdown: {', '.join(str(folder) for folder in folders)} reconcile within 0.5 %", file=LOG)
    return 0


LOG = sys.stderr

if __name__ == "__main__":
    sys.exit(main())
