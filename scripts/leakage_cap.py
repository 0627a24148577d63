#!/usr/bin/env python3
# Leakage at the SLVT cap
"""Leakage that a layout would draw with SLVT at the specification's 25% cap.

Takes the cell mix of a placed or routed DEF and the leakage that sign-off measured on it, and adds, for the
logic cells that would turn SLVT to reach the cap, the mean leakage step from each cell's present flavour to
its SLVT twin. Cell leakage is the state-independent figure of the typical Liberty views, the corner at which
sign-off measures power.
"""
import argparse
import gzip
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\b")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"leakage_cap: {message}")
    print("LEAKAGE CAP FAIL")
    sys.exit(1)


def read_leakage(lib_dir):
    """Unconditional VDD leakage of every standard cell at TT, in mW, by full cell name."""
    leakage = {}
    files = [path for path in sorted(Path(lib_dir).glob("asap7sc7p5t_*_TT_nldm_*"))
             if re.search(r"_(LVT|RVT|SLVT)_TT_", path.name) and "FAKE" not in path.name]
    if not files:
        fail(f"no typical Liberty views in {lib_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) not in ("pW", "nW", "uW"):
            fail(f"{path.name}: leakage unit not understood")
        scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3}[unit.group(1)]
        for match in re.finditer(r"\n  cell \((\S+)\) \{(.*?)\n  \}", text, flags=re.S):
            name, body = match.groups()
            for group in re.finditer(r"leakage_power \(\) \{([^}]*)\}", body):
                entry = group.group(1)
                if "when" in entry or "VDD" not in entry:
                    continue
                value = re.search(r"value\s*:\s*([-0-9.eE+]+)", entry)
                if value:
                    leakage[name] = float(value.group(1)) * scale
                    break
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--measured-mw", type=float, required=True, help="sign-off's leakage_power_mw of the layout")
    parser.add_argument("--cap-pct", type=float, default=25.0)
    args = parser.parse_args()

    print(f"leakage_cap: reading typical Liberty views in {args.lib_dir}")
    leakage = read_leakage(args.lib_dir)
    print(f"leakage_cap: {len(leakage)} cells with a leakage figure")

    # Count the logic cells of the layout by flavour
    cells = []
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = CELL.search(line)
                if match and not PHYSICAL.match(match.group(1)):
                    cells.append(match.groups())
    if not cells:
        fail(f"no logic cells in {args.def_file}")
    total = len(cells)
    slvt = sum(1 for _, flavour in cells if flavour == "SL")

    # Step from each non-SLVT cell to its SLVT twin
    steps = []
    present = 0.0
    for base, flavour in cells:
        name = f"{base}_ASAP7_75t_{flavour}"
        twin = f"{base}_ASAP7_75t_SL"
        if name not in leakage or twin not in leakage:
            fail(f"no leakage figure for {name} or {twin}")
        present += leakage[name]
        if flavour != "SL":
            steps.append(leakage[twin] - leakage[name])
    mean_step = sum(steps) / len(steps) if steps else 0.0
    target = args.cap_pct / 100.0 * total
    added = max(0.0, target - slvt)
    cap_mw = args.measured_mw + added * mean_step

    print(f"  logic cells {total}, SLVT {slvt} ({100.0 * slvt / total:.1f} %)")
    print(f"  cell leakage at TT from Liberty {present:.4f} mW")
    print(f"  mean step to SLVT {mean_step * 1e6:.3f} nW a cell, {mean_step * total / 100 * 1e3:.2f} uW a percent")
    print(f"  cells that turn SLVT at {args.cap_pct:g} %: {added:.0f}")
    print(f"  measured leakage {args.measured_mw:.3f} mW, at the cap {cap_mw:.3f} mW")
    print(f"leakage_at_cap_mw {cap_mw:.3f}")
    print("LEAKAGE CAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
