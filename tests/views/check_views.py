#!/usr/bin/env python3
# Hand-off views check

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

import klayout.db as db

VIEWS = ("che.odb", "che.def", "che.gds", "che.lef", "che_ss.lib", "che_ff.lib", "che.v", "che.spef",
         "che_func.sdc", "che_shift.sdc", "che_clock.tsv")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYER = "M9"
CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ("func", "shift")
TOLERANCE_PS = 20.0
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
HERE = os.path.dirname(os.path.abspath(__file__))
PRINTED_PER_RUN = 10

failures = []


def say(text):
    print(f"views: {text}", flush=True)


def fail(text, quiet=False):
    failures.append(text)
    if not quiet:
        print(f"views: FAIL {text}", flush=True)


def rect_key(layer, box):
    return (layer,) + tuple(round(value, 3) for value in box)


# LEF abstract

def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"MACRO (\S+)(.*?)END \1", text, re.S)
    body = macro.group(2)
    size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body).groups()]
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
        name, pin_body = match.groups()
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append(rect_key(layer, [float(value) for value in words[1:5]]))
        pins[name] = {"direction": re.search(r"DIRECTION (\w+)", pin_body).group(1),
                      "use": re.search(r"USE (\w+)", pin_body).group(1), "shapes": shapes}
    obstructions = defaultdict(list)
    obs = re.search(r"\n\s*OBS\n(.*?)\n\s*END\n", body, re.S)
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions[layer].append([float(value) for value in words[1:5]])
    return {"name": macro.group(1), "size": size, "origin": origin.groups() if origin else ("0", "0"),
            "pins": pins, "obstructions": obstructions}


# Routed DEF: outline, pins and supply stripes

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = {}
    for match in re.finditer(r"\n\s*- (\S+) \+ NET \S+(.*?);", text[start:end], re.S):
        name, body = match.groups()
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if place.group(3) != "N":
            fail(f"DEF pin {name} is placed {place.group(3)}, which this check does not turn")
        x0, y0 = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, *box in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            left, bottom, right, top = (int(value) for value in box)
            shapes.append(rect_key(layer, [(x0 + left) / units, (y0 + bottom) / units,
                                           (x0 + right) / units, (y0 + top) / units]))
        pins[name] = {"direction": re.search(r"DIRECTION (\w+)", body).group(1),
                      "use": re.search(r"USE (\w+)", body).group(1), "shapes": shapes}
    stripes = defaultdict(set)
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    net = None
    for line in text[start:end].splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
        if wire and wire.group(1) == SUPPLY_LAYER:
            width = int(wire.group(2))
            x1, y1 = int(wire.group(3)), int(wire.group(4))
            x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
            y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
            if x1 == x2:
                box = [x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2)]
            else:
                box = [min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2]
            stripes[net].add(rect_key(SUPPLY_LAYER, [value / units for value in box]))
    return {"die": die, "pins": pins, "stripes": stripes}


def edge_of(shape, size):
    _, left, bottom, right, top = shape
    if left <= 0:
        return "west"
    if right >= size[0]:
        return "east"
    if bottom <= 0:
        return "south"
    if top >= size[1]:
        return "north"
    return "inside"


def check_abstract(views):
    say("abstract against the routed DEF")
    lef = read_lef(os.path.join(views, "che.lef"))
    layout = read_def(os.path.join(views, "che.def"))
    die = layout["die"]
    size = lef["size"]

    # Outline
    if lef["name"] != "che":
        fail(f"LEF macro is {lef['name']}, not che")
    if [float(value) for value in lef["origin"]] != [0.0, 0.0] or die[:2] != [0.0, 0.0]:
        fail(f"origin: LEF {lef['origin']}, DEF die from {die[:2]}")
    if abs(size[0] - (die[2] - die[0])) > 0.0005 or abs(size[1] - (die[3] - die[1])) > 0.0005:
        fail(f"outline: LEF {size[0]} x {size[1]} um, DEF {die[2] - die[0]} x {die[3] - die[1]} um")
    say(f"  outline {size[0]:.3f} x {size[1]:.3f} um in both")

    # Signal pins: name, direction, layer, edge and position
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(def_signals - lef_signals):
        fail(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(lef_signals - def_signals):
        fail(f"pin {name} is in the LEF and not in the DEF")
    edges = defaultdict(int)
    moved = 0
    for name in sorted(lef_signals & def_signals):
        lef_pin, def_pin = lef["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            fail(f"pin {name}: LEF {lef_pin['direction']}, DEF {def_pin['direction']}")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            moved += 1
            fail(f"pin {name}: LEF {lef_pin['shapes']}, DEF {def_pin['shapes']}")
            continue
        for shape in def_pin["shapes"]:
            edge = edge_of(shape, size)
            edges[edge] += 1
            if edge == "inside":
                fail(f"pin {name} lies inside the outline at {shape}")
    say(f"  {len(lef_signals & def_signals) - moved} of {len(def_signals)} signal pins alike: "
        + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))

    # Supply pins: the M9 straps
    for net in ("VDD", "VSS"):
        lef_shapes = set(lef["pins"].get(net, {"shapes": []})["shapes"])
        def_shapes = set(layout["pins"].get(net, {"shapes": []})["shapes"])
        straps = layout["stripes"][net]
        layers = sorted({shape[0] for shape in lef_shapes})
        if layers != [SUPPLY_LAYER]:
            fail(f"{net}: LEF pin shapes on {layers}, expected {SUPPLY_LAYER} only")
        if lef_shapes != def_shapes:
            fail(f"{net}: {len(lef_shapes ^ def_shapes)} pin shapes differ between LEF and DEF")
        if lef_shapes != straps:
            fail(f"{net}: LEF pins are not the {SUPPLY_LAYER} straps ({len(lef_shapes)} shapes, "
                 f"{len(straps)} straps, {len(lef_shapes ^ straps)} differ)")
        say(f"  {net}: {len(lef_shapes)} pin shapes, {len(straps)} {SUPPLY_LAYER} straps")

    # Obstructions over M1 to M7
    outline = db.Region(db.Box(0, 0, round(size[0] * 1000), round(size[1] * 1000)))
    for layer in SIGNAL_LAYERS:
        covered = db.Region()
        for box in lef["obstructions"].get(layer, []):
            covered.insert(db.Box(*(round(value * 1000) for value in box)))
        open_area = (outline - covered).area() / 1e6
        if open_area > 0:
            fail(f"obstruction on {layer} leaves {open_area:.3f} um2 of the outline open")
    above = [layer for layer in lef["obstructions"] if layer not in SIGNAL_LAYERS and layer.startswith("M")]
    say(f"  obstructions cover the outline on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}; also obstructed: "
        + (" ".join(sorted(above)) or "none"))
    return lef


# Liberty views

def liberty_header(path):
    with open(path) as handle:
        text = handle.read(200000)
    header = {"library": re.search(r"library\s*\(\s*\"?(\w+)", text).group(1)}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*(-?[\d.]+)", text)
        header[key] = float(match.group(1)) if match else None
    return header, text


def check_liberty(views, lef):
    say("Liberty views")
    signals = {name: pin["direction"].lower() for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    for corner, code in CORNERS.items():
        path = os.path.join(views, f"che_{corner}.lib")
        header, _ = liberty_header(path)
        with open(path) as handle:
            text = handle.read()
        kit = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_SEQ_LVT_{code}_nldm_*.lib")))
        if not kit:
            fail(f"no kit Liberty at {code} to compare che_{corner}.lib with")
            continue
        expected, _ = liberty_header(kit[0])
        say(f"  che_{corner}.lib: library {header['library']}, {header['nom_voltage']} V, "
            f"{header['nom_temperature']} C (kit {code}: {expected['nom_voltage']} V, {expected['nom_temperature']} C)")
        if header["library"] != f"che_{corner}":
            fail(f"che_{corner}.lib holds library {header['library']}")
        for key in ("nom_voltage", "nom_temperature"):
            if header[key] != expected[key]:
                fail(f"che_{corner}.lib: {key} {header[key]}, the kit's {code} libraries have {expected[key]}")
        pins = dict(re.findall(r"pin\(\"?([^\"\)]+)\"?\)\s*\{\s*direction\s*:\s*(\w+)", text))
        if pins != signals:
            missing = sorted(set(signals) - set(pins))
            extra = sorted(set(pins) - set(signals))
            fail(f"che_{corner}.lib pins differ from the LEF: missing {missing[:5]}, extra {extra[:5]}")


# Top-level timing against the block's sign-off

def write_top(lef, path):
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        bits = buses.setdefault(base, [pin["direction"].lower(), []])[1]
        if match:
            bits.append(int(match.group(2)))
    lines = ["module che_top (", ",\n".join(f"  {name}" for name in sorted(buses)), ");"]
    for name, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  che u_che (")
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(buses)))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def signoff_ports(path):
    ports = {}
    slack = {}
    delays = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in fields else "min"
                port = fields[-1].split(":", 1)[1]
                clock = next(field.split(":", 1)[1] for field in fields if field.startswith("clocks:"))
                value = float(fields[2]) * 1000
                previous = delays.get((port, side))
                if previous is None or (value > previous[1] if side == "max" else value < previous[1]):
                    delays[(port, side)] = (clock, value)
            elif fields[0] == "slack" and fields[1] in ("max", "min"):
                value = float(fields[4]) * 1000
                for name in fields[5:7]:
                    key = (name, fields[1])
                    slack[key] = min(slack.get(key, value), value)
    return {key: value for key, value in slack.items() if key[0] in ports}, delays


def interface(name, clock):
    return f"{name.split('_')[0]} on {clock}"


def check_timing(views, lef, signoff, work, timer):
    say(f"top-level timing against the block's sign-off in {signoff}, tolerance {TOLERANCE_PS:.0f} ps")
    top = os.path.join(work, "che_top.v")
    write_top(lef, top)
    for corner, code in CORNERS.items():
        for mode in MODES:
            report = os.path.join(work, f"ports_{mode}_{corner}.tsv")
            log = os.path.join(work, f"top_{mode}_{corner}.log")
            if os.path.exists(report):
                os.remove(report)
            environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_MODE=mode, VIEWS_TOP=top, VIEWS_REPORT=report,
                               VIEWS_LIB=os.path.join(views, f"che_{corner}.lib"),
                               VIEWS_REFERENCE=os.path.join(views, "che_clock.tsv"))
            command = timer.format(log=shlex.quote(log), script=shlex.quote(os.path.join(HERE, "top_timing.tcl")))
            say(f"  {mode} at {code}: {command}")
            result = subprocess.run(command, shell=True, env=environment, stdout=subprocess.DEVNULL,
                                    stderr=subprocess.STDOUT)
            if result.returncode != 0 or not os.path.exists(report):
                fail(f"{mode} at {code}: the timing run ended with {result.returncode}, see {log}")
                continue
            table = os.path.join(signoff, "timing", mode, code, "sta.tsv")
            if not os.path.exists(table):
                fail(f"{mode} at {code}: no sign-off report {table}")
                continue
            compare(mode, code, report, *signoff_ports(table))


def compare(mode, code, report, slack, delays):
    with open(report) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    worst = {}
    count = 0
    missed = []
    residuals = []

    # Print the first few port failures of a run and count the rest
    def port_fail(text):
        missed.append(text)
        fail(f"{mode} {code} {text}", quiet=len(missed) > PRINTED_PER_RUN)

    for name, direction, clock, budget, setup, hold in rows:
        for side, value in (("max", setup), ("min", hold)):
            check = "setup" if side == "max" else "hold"
            listed = slack.get((name, side))
            if value == "-":
                if listed is not None:
                    port_fail(f"{name} {check}: no path in the model, {listed:.1f} ps in sign-off")
                continue
            model = float(value)
            if model < 0:
                port_fail(f"{name} {check}: {model:.1f} ps, the budget is missed")
            if listed is None:
                port_fail(f"{name} {check}: {model:.1f} ps in the model, no path in sign-off")

            # Bring sign-off's slack to the specification's budget where the constraints still differ from it
            if listed is not None:
                sdc_clock, sdc_delay = delays.get((name, side), (clock, None))
                if sdc_clock != clock:
                    port_fail(f"{name}: sign-off times it on {sdc_clock}, the budget is on {clock}")
                if side == "max" and sdc_delay is not None:
                    listed += sdc_delay - float(budget)
                if side == "min" and sdc_delay not in (None, 0.0):
                    port_fail(f"{name}: sign-off's minimum delay is {sdc_delay:.1f} ps, the budget's is 0")
                count += 1

                # Hold the model to sign-off within the tolerance. Sign-off lists only each endpoint's worst path,
                # so an input's own worst path may be missing there: inputs are held from above only.
                difference = model - listed
                held_below = mode == "func" and direction == "output"
                residuals.append((name, direction, check, model, listed, difference, held_below))
                below = held_below and difference < -TOLERANCE_PS
                if difference > TOLERANCE_PS or below:
                    port_fail(f"{name} {check}: model {model:.1f} ps, sign-off {listed:.1f} ps, {difference:+.1f} ps")

            key = (interface(name, clock), direction, check)
            entry = worst.setdefault(key, [None, None, budget])
            entry[0] = model if entry[0] is None else min(entry[0], model)
            if listed is not None:
                entry[1] = listed if entry[1] is None else min(entry[1], listed)

    if len(missed) > PRINTED_PER_RUN:
        say(f"  {len(missed) - PRINTED_PER_RUN} more port failures in {mode} at {code}")

    # Write every port's residual, model minus sign-off, for the tolerance's record
    with open(report.replace("ports_", "residuals_"), "w") as handle:
        handle.write("port\tdirection\tcheck\tmodel_ps\tsignoff_ps\tresidual_ps\theld_below\n")
        for name, direction, check, model, listed, difference, held_below in residuals:
            handle.write(f"{name}\t{direction}\t{check}\t{model:.2f}\t{listed:.2f}\t{difference:.2f}\t{int(held_below)}\n")
    if residuals:
        values = [row[5] for row in residuals]
        say(f"  {mode} at {code}: residuals from {min(values):+.1f} to {max(values):+.1f} ps over {len(values)} slacks")
    say(f"  {mode} at {code}: {len(rows)} ports, {count} slacks compared")
    say(f"    {'interface':<16} {'dir':<6} {'check':<5} {'budget':>6} {'model':>8} {'sign-off':>8} {'diff':>7}")
    for (name, direction, check), (model, listed, budget) in sorted(worst.items()):
        shown = f"{listed:8.1f}" if listed is not None else f"{'-':>8}"
        difference = model - listed if listed is not None else None
        say(f"    {name:<16} {direction:<6} {check:<5} {budget:>6} {model:8.1f} {shown} "
            + (f"{difference:+7.1f}" if difference is not None else f"{'-':>7}"))
        if mode == "func" and difference is not None and abs(difference) > TOLERANCE_PS:
            fail(f"{mode} {code} {name} {direction} {check}: worst {model:.1f} ps in the model, "
                 f"{listed:.1f} ps in sign-off")


# GDS

def check_gds(views, lef):
    say("GDS read back")
    layout = db.Layout()
    layout.read(os.path.join(views, "che.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["che"]:
        fail(f"GDS top cells {tops}, expected che alone")
        return
    box = layout.top_cell().dbbox()
    outline = db.DBox(0, 0, *lef["size"])
    say(f"  top cell che, {len(list(layout.each_cell()))} cells, bounding box {box}")
    if box != outline:
        fail(f"GDS outline {box}, LEF outline {outline}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of che as the chip integration uses them.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off timing run on the same layout")
    parser.add_argument("--work", required=True, help="folder for the top-level timing runs")
    args = parser.parse_args()
    timer = os.environ.get("VIEWS_TIMER")
    os.makedirs(args.work, exist_ok=True)

    say(f"checking {args.views}")
    for name in VIEWS:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    if failures:
        print("VIEWS CHECK FAIL")
        sys.exit(1)

    # Name the top in the netlist and the parasitics
    with open(os.path.join(args.views, "che.v")) as handle:
        if not re.search(r"^module che\b", handle.read(), re.M):
            fail("che.v holds no module che")
    with open(os.path.join(args.views, "che.spef")) as handle:
        if '*DESIGN "che"' not in handle.read(4096):
            fail("che.spef is not written for che")

    lef = check_abstract(args.views)
    check_liberty(args.views, lef)
    if timer:
        check_timing(args.views, lef, args.signoff, args.work, timer)
    else:
        fail("VIEWS_TIMER is not set, so the top-level timing cannot run")
    check_gds(args.views, lef)

    if failures:
        say(f"{len(failures)} failures")
        print("VIEWS CHECK FAIL")
        sys.exit(1)
    print("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
