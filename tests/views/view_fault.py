#!/usr/bin/env python3
# Bad copies of the hand-off views

import argparse
import os
import re
import shutil
import sys

from check_views import TOLERANCE_PS

VIEWS = ("che.odb", "che.def", "che.gds", "che.lef", "che_ss.lib", "che_ff.lib", "che.v", "che.spef",
         "che_func.sdc", "che_shift.sdc", "che_clock.tsv")


def say(text):
    print(f"view fault: {text}", flush=True)


def link_views(views, out, skip):
    os.makedirs(out, exist_ok=True)
    for name in VIEWS:
        target = os.path.join(out, name)
        if os.path.lexists(target):
            os.remove(target)
        if name in skip:
            continue
        source = os.path.abspath(os.path.join(views, name))
        if not os.path.isfile(source):
            sys.exit(f"view fault: {source} is missing")
        os.symlink(source, target)


def move_arc(text, port, shift):
    """Add shift ps to every delay value of the port's clock-to-output arcs."""
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"view fault: no pin {port} in the Liberty view")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    moved = 0

    # Shift the cell_rise and cell_fall tables of each rising_edge arc, and leave the transitions alone
    def shift_table(match):
        nonlocal moved
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + shift:.2f}", match.group(2))
        moved += 1
        return match.group(1) + values + match.group(3)

    arcs = []
    for arc in re.finditer(r"timing\(\) \{.*?\n      \}", body, re.S):
        group = arc.group()
        if "timing_type : rising_edge;" not in group:
            arcs.append(group)
            continue
        arcs.append(re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", shift_table, group, flags=re.S))
    if not moved:
        sys.exit(f"view fault: {port} has no clock-to-output arc")
    pieces = re.split(r"timing\(\) \{.*?\n      \}", body, flags=re.S)
    rebuilt = pieces[0] + "".join(arc + piece for arc, piece in zip(arcs, pieces[1:]))
    say(f"{port}: {moved} delay tables moved by {shift:+.1f} ps")
    return text[:start] + rebuilt + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the views with one fault.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("out", help="folder for the bad copy")
    parser.add_argument("--fault", required=True, choices=("arc_later", "arc_earlier", "corners_swapped", "clock_table_swapped"))
    parser.add_argument("--port", default="scan_out[9]")
    parser.add_argument("--corner", default="ss", choices=("ss", "ff"))
    parser.add_argument("--shift", type=float, default=TOLERANCE_PS + 5, help="ps for an arc fault")
    args = parser.parse_args()

    if args.fault == "corners_swapped":
        link_views(args.views, args.out, {"che_ss.lib", "che_ff.lib"})
        os.symlink(os.path.abspath(os.path.join(args.views, "che_ff.lib")), os.path.join(args.out, "che_ss.lib"))
        os.symlink(os.path.abspath(os.path.join(args.views, "che_ss.lib")), os.path.join(args.out, "che_ff.lib"))
        say(f"che_ss.lib and che_ff.lib swapped in {args.out}")
        return

    if args.fault == "clock_table_swapped":
        link_views(args.views, args.out, {"che_clock.tsv"})
        with open(os.path.join(args.views, "che_clock.tsv")) as handle:
            lines = handle.read().splitlines()
        swapped = [lines[0]] + [re.sub(r"\t(SS|FF)\t", lambda m: "\tFF\t" if m.group(1) == "SS" else "\tSS\t", line)
                                for line in lines[1:]]
        with open(os.path.join(args.out, "che_clock.tsv"), "w") as handle:
            handle.write("\n".join(swapped) + "\n")
        say(f"SS and FF rows of che_clock.tsv swapped in {args.out}")
        return

    if args.shift is None or args.shift <= 0:
        sys.exit("view fault: give a positive --shift in ps for an arc fault")
    name = f"che_{args.corner}.lib"
    link_views(args.views, args.out, {name})
    with open(os.path.join(args.views, name)) as handle:
        text = handle.read()
    shift = args.shift if args.fault == "arc_later" else -args.shift
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write(move_arc(text, args.port, shift))
    say(f"wrote {os.path.join(args.out, name)}")


if __name__ == "__main__":
    main()
