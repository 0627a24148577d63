#!/usr/bin/env python3
"""Core reset pulse widths"""

import argparse
import math
import pathlib
import re
import sys
import tkinter

ROOT = pathlib.Path(__file__).resolve().parents[2]
SDC = ROOT / "constraints" / "che_func.sdc"
CHE = ROOT / "rtl" / "che.sv"
LIB_DIR = pathlib.Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CORNERS = ["SS", "TT", "FF"]

# Allow for a pulse shortened on its way to a first stage, because its falling and rising edges may take
# different delays. This covers the rise and fall difference of the launching flop, the buffers and the gate
# in front of the stage, and the late and early derates of 5 % on a path bounded at one core period.
DISTORTION = 100.0

# Shortest reset pulse at the pin, from the interface
PULSE = 20000.0

# Core periods of the speed grades that share the layout: 1.6 GHz and 1.47 GHz
PERIODS = (625, 680)

# Parameter list of the core's reset synchronizer
CORE_SYNC_PATTERN = re.compile(r"^\s*che_reset_sync\s*#\(([^;]*?)\)\s*u_core_rst_sync\s*\(", re.M)

# Cells and threshold voltages as placed in layout l8
RING_CELL = ("SDFHx1_ASAP7_75t_L", "LVT")
CORE_CELL = ("DFFHQNx1_ASAP7_75t_R", "RVT")

# Stand-ins that record the clocks and skip every other command of the constraints
SDC_STUBS = r"""
set ::clock_period [dict create]
set ::setup_uncertainty [dict create]
proc create_clock {args} {
    set name [lsearch -exact $args -name]
    set period [lsearch -exact $args -period]
    if {$name >= 0 && $period >= 0} {
        dict set ::clock_period [lindex $args $name+1] [lindex $args $period+1]
    }
}
proc get_clocks {names} {
    return $names
}
proc set_clock_uncertainty {args} {
    if {"-hold" in $args && "-setup" ni $args} {
        return
    }
    set values [lsearch -all -inline -not -regexp $args {^-}]
    if {[llength $values] == 2} {
        foreach clock [lindex $values 1] {
            dict set ::setup_uncertainty $clock [lindex $values 0]
        }
    }
}
proc source {args} {}
proc unknown {args} {
    return ""
}
"""


class WidthError(Exception):
    pass


def groups(text, header):
    """Return the body of every Liberty group that starts with header."""
    bodies = []
    for match in re.finditer(header, text):
        depth = 1
        for index in range(match.end(), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    bodies.append(text[match.end():index])
                    break
        else:
            raise WidthError(f"a group {header!r} is not closed")
    return bodies


def one_group(text, header, where):
    bodies = groups(text, header)
    if len(bodies) != 1:
        raise WidthError(f"{len(bodies)} groups match {header!r} in {where}")
    return bodies[0]


def constraint_limits(path, cell):
    """Largest set-up and hold of pin D to the rising CLK over every table of the cell, in ps."""
    if not path.is_file():
        raise WidthError(f"no Liberty file {path}")
    text = path.read_text()
    if not re.search(r'\btime_unit\s*:\s*"1ps"\s*;', text):
        raise WidthError(f"{path.name} gives no time unit of 1ps")
    cell_text = one_group(text, rf'\bcell\s*\(\s*"?{cell}"?\s*\)\s*\{{', path.name)
    pin_text = one_group(cell_text, r'\bpin\s*\(\s*"?D"?\s*\)\s*\{', f"{cell} of {path.name}")

    # Take every table of every condition, rise and fall alike
    limits = {}
    for timing in groups(pin_text, r"\btiming\s*\(\s*\)\s*\{"):
        related = re.search(r'\brelated_pin\s*:\s*"?(\w+)"?\s*;', timing)
        kind = re.search(r"\btiming_type\s*:\s*(setup_rising|hold_rising)\s*;", timing)
        if related is None or kind is None or related.group(1) != "CLK":
            continue
        tables = re.findall(r"\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{[^}]*?\bvalues\s*\(([^)]*)\)", timing)
        numbers = [float(value) for table in tables
                   for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table)]
        if not numbers:
            raise WidthError(f"a {kind.group(1)} group of {cell} in {path.name} has no table values")
        name = kind.group(1).split("_")[0]
        limits[name] = max(limits.get(name, -math.inf), max(numbers))
    for name in ("setup", "hold"):
        if name not in limits:
            raise WidthError(f"{cell} in {path.name} has no {name} of D to the rising CLK")
    return limits


def clock_figures(sdc, core_period):
    """Clock periods and set-up uncertainties of mode func at one core period, in ps."""
    if not sdc.is_file():
        raise WidthError(f"no constraints file {sdc}")
    tcl = tkinter.Tcl()
    tcl.eval(SDC_STUBS)
    tcl.eval(f"set ::CORE_PERIOD_PS {core_period}")
    try:
        tcl.evalfile(str(sdc))
    except tkinter.TclError as error:
        raise WidthError(f"{sdc.name} did not evaluate: {error}")
    figures = {}
    for clock in ("core_clk", "ring_clk"):
        for table, name in (("clock_period", "period"), ("setup_uncertainty", "uncertainty")):
            if tcl.eval(f"dict exists ${table} {clock}") != "1":
                raise WidthError(f"{sdc.name} gives no {name} for {clock}")
            value = tcl.eval(f"dict get ${table} {clock}")
            try:
                figures[clock, name] = float(value)
            except ValueError:
                raise WidthError(f"{sdc.name} gives {clock} a {name} of {value!r}")

    # Refuse constraints that ignore the grade's period
    if figures["core_clk", "period"] != float(core_period):
        raise WidthError(f"{sdc.name} gives core_clk {figures['core_clk', 'period']:g} ps when CORE_PERIOD_PS "
                         f"is {core_period}")
    return figures


def core_parameter(che, name):
    """Value of one parameter of the core's reset synchronizer in che.sv."""
    if not che.is_file():
        raise WidthError(f"no file {che}")
    lists = CORE_SYNC_PATTERN.findall(che.read_text())
    if len(lists) != 1:
        raise WidthError(f"{len(lists)} core synchronizers with parameters in {che}")
    found = re.findall(rf"\.{name}\s*\(\s*(\d+)\s*\)", lists[0])
    if len(found) != 1:
        raise WidthError(f"{len(found)} values of {name} for the core synchronizer in {che}")
    return int(found[0])


def hold_cycles(che):
    """HOLD_CYCLES of the core's reset synchronizer in che.sv."""
    return core_parameter(che, "HOLD_CYCLES")


def cell_window(cell, threshold, lib_dir):
    """Set-up and hold at each corner, and the largest of each."""
    rows = []
    for corner in CORNERS:
        path = lib_dir / f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
        limits = constraint_limits(path, cell)
        rows.append((corner, limits["setup"], limits["hold"]))
    return rows, max(row[1] for row in rows), max(row[2] for row in rows)


def table(title, rows, total_name, total, period):
    lines = [title]
    lines += [f"  {name:<36} {value:9.2f}" for name, value in rows]
    lines.append(f"  {total_name:<36} {total:9.2f}")
    lines.append(f"  {f'divided by the core_clk period {period:g}':<36} {total / period:9.2f}")
    return lines


def derive(sdc, lib_dir, distortion, pulse, core_period):
    """Return the table lines, the cycles the ring needs and the lows the core's first stage takes."""
    clocks = clock_figures(sdc, core_period)
    core_period = clocks["core_clk", "period"]
    lines = []

    # Ring side
    rows, setup, hold = cell_window(*RING_CELL, lib_dir)
    lines.append(f"{RING_CELL[0]} D to rising CLK, largest value of every table (ps)")
    lines += [f"  {corner:<4}  setup {corner_setup:8.2f}  hold {corner_hold:8.2f}"
              for corner, corner_setup, corner_hold in rows]
    width = [
        ("ring_clk period", clocks["ring_clk", "period"]),
        ("set-up, largest of SS, TT and FF", setup),
        ("hold, largest of SS, TT and FF", hold),
        ("ring_clk set-up uncertainty", clocks["ring_clk", "uncertainty"]),
        ("core_clk set-up uncertainty", clocks["core_clk", "uncertainty"]),
        ("pulse distortion allowance", distortion),
    ]
    total = sum(value for _, value in width)
    lines += table("Low pulse that the ring's first stage takes at any phase (ps)", width, "W", total,
                   core_period)
    required = math.ceil(total / core_period)

    # Core side
    rows, setup, hold = cell_window(*CORE_CELL, lib_dir)
    lines.append(f"{CORE_CELL[0]} D to rising CLK, largest value of every table (ps)")
    lines += [f"  {corner:<4}  setup {corner_setup:8.2f}  hold {corner_hold:8.2f}"
              for corner, corner_setup, corner_hold in rows]
    clear = [
        ("interface reset pulse", pulse),
        ("set-up, largest of SS, TT and FF", -setup),
        ("hold, largest of SS, TT and FF", -hold),
        ("core_clk set-up uncertainty", -clocks["core_clk", "uncertainty"]),
        ("pulse distortion allowance", -distortion),
    ]
    total = sum(value for _, value in clear)
    lines += table("Part of a reset pulse that the core's first stage samples low (ps)", clear, "clear",
                   total, core_period)
    lows = math.floor(total / core_period)
    return lines, required, lows


def derive_all(sdc, lib_dir, distortion, pulse, periods):
    """Derive at every period; return the lines, the largest N_req and the fewest lows."""
    lines = []
    counts = []
    for period in periods:
        lines.append(f"core_clk period {period} ps")
        table_lines, required, lows = derive(sdc, lib_dir, distortion, pulse, period)
        lines += [f"  {line}" for line in table_lines]
        lines.append(f"  at {period} ps: N_req = {required}, at least {lows} lows from a reset at the pin")
        counts.append((period, required, lows))
    return lines, counts, max(count[1] for count in counts), min(count[2] for count in counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=pathlib.Path, default=SDC)
    parser.add_argument("--lib-dir", type=pathlib.Path, default=LIB_DIR)
    parser.add_argument("--che", type=pathlib.Path, default=CHE, help="che.sv that sets HOLD_CYCLES")
    parser.add_argument("--periods", default=",".join(map(str, PERIODS)),
                        help="comma-separated core_clk periods in ps")
    parser.add_argument("--distortion", type=float, default=DISTORTION,
                        help="allowance in ps for a pulse shortened on its way to a first stage")
    parser.add_argument("--pulse", type=float, default=PULSE, help="shortest reset pulse at the pin in ps")
    args = parser.parse_args()

    try:
        periods = [int(value) for value in args.periods.split(",")]
        if not periods or min(periods) <= 0:
            raise ValueError
    except ValueError:
        print(f"width: periods {args.periods!r} are not whole positive numbers")
        print("RESET WIDTH FAIL")
        return 1
    try:
        lines, counts, required, lows = derive_all(args.sdc, args.lib_dir, args.distortion, args.pulse, periods)
        hold = hold_cycles(args.che)
    except WidthError as error:
        print(f"width: {error}")
        print("RESET WIDTH FAIL")
        return 1
    for line in lines:
        print(line)
    for period, period_required, period_lows in counts:
        print(f"width: at {period} ps the ring needs {period_required} core cycles low, and a reset pulse at the "
              f"pin gives the core's first stage at least {period_lows} lows")
    print(f"width: N_req = {required} over {', '.join(map(str, periods))} ps, HOLD_CYCLES {hold} in {args.che}")
    if hold < required:
        print(f"width: HOLD_CYCLES {hold} is below N_req {required}")
        print("RESET WIDTH FAIL")
        return 1
    print("RESET WIDTH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
