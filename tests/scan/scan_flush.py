#!/usr/bin/env python3
"""Scan chain flush test for a stitched netlist."""

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CHAINS = 16
MARGIN_CYCLES = 64
SPARE_FLOP = re.compile(r"^spare_\d+_\d+_flop_\d+$")


def say(text):
    print(f"scan_flush: {text}", flush=True)


# Liberty

def liberty_files():
    files = sorted(LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    files = [path for path in files if "SRAM" not in path.name and "FAKE" not in path.name]
    return files + sorted(LIB_DIR.glob("fakeram*.lib"))


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise ValueError("unbalanced Liberty group")


def find_cells(names):
    cells = {}
    wanted = set(names)
    for path in liberty_files():
        if not wanted - set(cells):
            break
        text = read_text(path)
        types = {match.group(1): int(match.group(2)) for match in
                 re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text)}
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, group_body(text, match.end()), types)
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"scan_flush: no Liberty for {sorted(missing)}")
    return cells


def parse_cell(name, body, types):
    cell = {"name": name, "pins": [], "functions": {}, "ff": None, "icg": "clock_gating_integrated_cell" in body}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body):
        kind, pin = match.groups()
        pin_body = group_body(body, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
        if not direction or direction.group(1) == "internal":
            continue
        width = 1
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body).group(1)
            width = types[bus_type]
        cell["pins"].append((pin, direction.group(1), width))
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if function and kind == "pin":
            cell["functions"][pin] = function.group(1)
    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
    if ff:
        ff_body = group_body(body, ff.end())
        fields = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", ff_body))
        cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2), **fields}
    return cell


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"\w\s+\w", expression):
        raise ValueError(f"implicit AND in {function!r}")
    return expression


def cell_model(cell):
    ports = ", ".join(pin for pin, _, _ in cell["pins"])
    lines = [f"module {cell['name']} ({ports});"]
    for pin, direction, width in cell["pins"]:
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{pin};")
    outputs = [pin for pin, direction, _ in cell["pins"] if direction == "output"]
    if cell["name"].startswith("fakeram"):
        # Drive memory outputs with x, since the flush never reads a macro
        for pin, direction, width in cell["pins"]:
            if direction == "output":
                lines.append(f"  assign {pin} = 'x;")
    elif cell["icg"]:
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;",
                  f"  assign {outputs[0]} = CLK & IQ;"]
    elif cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["state"], ff["inverse"]
        events = [f"posedge ({verilog_expression(ff['clocked_on'])})"]
        branches = []
        if "clear" in ff:
            events.append(f"posedge ({verilog_expression(ff['clear'])})")
            branches.append(f"if ({verilog_expression(ff['clear'])}) {state} <= 1'b0;")
        if "preset" in ff:
            events.append(f"posedge ({verilog_expression(ff['preset'])})")
            branches.append(f"if ({verilog_expression(ff['preset'])}) {state} <= 1'b1;")
        branches.append(f"{state} <= {verilog_expression(ff['next_state'])};")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)})", "    " + " else ".join(branches)]
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog_expression(cell['functions'][pin])};")
    else:
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog_expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist

def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    netlist = {"top": module.group(1), "ports": [], "instances": {}, "aliases": []}
    body = text[module.end():text.index("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                netlist["ports"].append((clean_net(name), direction, int(high) + 1 if high else 1))
            continue
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            netlist["aliases"].append((clean_net(assignment.group(1)), clean_net(assignment.group(2))))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if instance and instance.group(1) not in ("wire", "module"):
            cell, name, connections = instance.groups()
            pins = {pin: clean_net(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
            netlist["instances"][clean_net(name)] = (cell, pins)
    return netlist


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace_chains(netlist, cells):
    nets = Nets(netlist["aliases"])
    loads = {}
    for name, (cell, pins) in netlist["instances"].items():
        directions = {pin: direction for pin, direction, _ in cells[cell]["pins"]}
        for pin, net in pins.items():
            if directions.get(pin) == "input" and net:
                loads.setdefault(nets.find(net), []).append((name, pin))
    scan_cells = {name for name, (cell, _) in netlist["instances"].items() if cell.startswith("SDF")}

    # Leave out the spare flops, each with its scan input on a tie cell
    tie_nets = set()
    for name, (cell, pins) in netlist["instances"].items():
        if cell.startswith("TIE"):
            tie_nets.update(nets.find(net) for net in pins.values() if net)
    spares = {name for name in scan_cells if SPARE_FLOP.match(name)
              and nets.find(netlist["instances"][name][1].get("SI", "")) in tie_nets}
    scan_cells -= spares
    say(f"{len(spares)} spare flops with a tied scan input, outside the chains")

    def next_stage(net, out_port):
        # Walk through buffers and inverters to the scan inputs and the scan output that this net reaches
        found, seen, todo = [], set(), [(nets.find(net), 0)]
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == nets.find(out_port):
                found.append(("port", out_port, inversions))
            for name, pin in loads.get(net, []):
                cell, pins = netlist["instances"][name]
                if name in scan_cells and pin == "SI":
                    found.append(("flop", name, inversions))
                elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                    inverting = 1 if re.match(r"(INV|CKINV)", cell) else 0
                    todo.append((nets.find(pins["Y"]), inversions + inverting))
        return found

    chains = []
    for index in range(CHAINS):
        net, flops, inversions, fault = f"scan_in[{index}]", [], 0, None
        while True:
            found = next_stage(net, f"scan_out[{index}]")
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                fault = f"{where} reaches {len(found)} scan inputs or outputs"
                break
            kind, name, extra = found[0]
            inversions += extra
            if kind == "port":
                break
            if name in flops:
                fault = f"loop at {name}"
                break
            flops.append(name)
            inversions += 1
            net = netlist["instances"][name][1]["QN"]
        chains.append({"flops": flops, "parity": inversions % 2, "fault": fault})
    return chains, scan_cells


def read_chain_file(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) clock \S+ length (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def cut_chain(path, index, out):
    netlist = read_netlist(path)
    cells = find_cells(sorted({cell for cell, _ in netlist["instances"].values()}))
    flops = trace_chains(netlist, cells)[0][index]["flops"]
    victim = flops[len(flops) // 2]
    text = Path(path).read_text()
    start = re.search(r"(?<=\s)\\?" + re.escape(victim) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_flush: no scan input on {victim}")
    copy = out / "cut.v"
    copy.write_text(text[:start] + statement + text[end:])
    say(f"chain {index} cut at {victim}, flop {len(flops) // 2} of {len(flops)}, in {copy}")
    return str(copy)


# Testbench

def write_bench(netlist, lengths, parities, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    lines.append(f"  localparam int LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"  localparam bit PARITY [{CHAINS}] = '{{{', '.join(map(str, parities))}}};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    connections = []
    for name, direction, width in netlist["ports"]:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name.endswith("clk") or name.endswith("rst_n") or name in ("scan_en", "scan_mode"):
            lines.append(f"  logic {vector}{name} = {'0' if name.endswith('clk') else '1'};")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
        connections.append(f".{name}({name})")
    clocks = [name for name, direction, _ in netlist["ports"] if direction == "input" and name.endswith("clk")]
    lines.append(f"  {netlist['top']} dut ({', '.join(connections)});")
    lines += [
        "  bit sent [CHAINS_TOTAL][CYCLES];".replace("CHAINS_TOTAL", str(CHAINS)),
        f"  int errors [{CHAINS}];",
        "  int unsigned state = 32'h1234_5678;",
        "  int failed = 0;",
        "  initial begin",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        sent[chain][cycle] = state[7];",
        "        scan_in[chain] = state[7];",
        "      end",
        "      #2;",
        *[f"      {clock} = 1;" for clock in clocks],
        "      #1;",
        f"      for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1 && scan_out[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ PARITY[chain]))",
        "          errors[chain]++;",
        "      end",
        "      #1;",
        *[f"      {clock} = 0;" for clock in clocks],
        "      #1;",
        "      if (cycle % 500 == 499) $display(\"scan_tb: %0d of %0d shift cycles\", cycle + 1, CYCLES);",
        "    end",
        f"    for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "      $display(\"scan_tb: chain %0d, %0d flops, %0d of %0d bits wrong\", chain, LENGTH[chain], errors[chain],",
        "               CYCLES - LENGTH[chain] + 1);",
        "      if (errors[chain] != 0) failed++;",
        "    end",
        "    if (failed != 0) begin",
        "      $error(\"scan_tb: %0d chains broken\", failed);",
        "      $display(\"SCAN FAIL\");",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list written by the stitch step")
    parser.add_argument("--out", required=True, help="folder for the bench, models and log")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie the scan input of the middle flop of this chain low first, to see the test fail")
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM"),
                        help="simulator command, with {files} for the file list and {top} for the bench")
    args = parser.parse_args()
    if not args.sim:
        raise SystemExit("scan_flush: give the simulator command by --sim or SCAN_SIM")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Cut a chain in a copy of the netlist
    if args.cut is not None:
        args.netlist = cut_chain(args.netlist, args.cut, out)

    # Read the netlist and its cells
    say(f"reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    used = sorted({cell for cell, _ in netlist["instances"].values()})
    cells = find_cells(used)
    say(f"{len(netlist['instances'])} instances of {len(used)} cells")

    # Trace the chains
    chains, scan_cells = trace_chains(netlist, cells)
    expected = read_chain_file(args.chains) if args.chains else {}
    faults = []
    for index, chain in enumerate(chains):
        if chain["fault"]:
            faults.append(f"chain {index}: {chain['fault']}")
        if index in expected and expected[index] != len(chain["flops"]):
            faults.append(f"chain {index}: {len(chain['flops'])} flops traced, {expected[index]} listed")
    traced = sum(len(chain["flops"]) for chain in chains)
    if traced != len(scan_cells):
        faults.append(f"{traced} of {len(scan_cells)} scan flops lie on a chain")
    for fault in faults:
        say(f"trace: {fault}")
    lengths = [expected.get(index, len(chain["flops"])) for index, chain in enumerate(chains)]
    parities = [chain["parity"] if not chain["fault"] else lengths[index] % 2 for index, chain in enumerate(chains)]
    if min(lengths) < 1:
        say("a chain has no flops to shift through")
        return 1
    say("chain lengths " + " ".join(map(str, lengths)))

    # Write models, bench and file list
    cycles = max(lengths) + MARGIN_CYCLES
    (out / "cells.v").write_text("// Cell models made from Liberty by tests/scan/scan_flush.py\n"
                                 + "\n\n".join(cell_model(cells[name]) for name in used) + "\n")
    (out / "scan_tb.sv").write_text("// Scan flush bench made by tests/scan/scan_flush.py\n"
                                    + write_bench(netlist, lengths, parities, cycles))
    files = out / "files.f"
    files.write_text(f"{out / 'cells.v'}\n{Path(args.netlist).resolve()}\n{out / 'scan_tb.sv'}\n")

    # Simulate
    command = args.sim.format(files=files, top="scan_tb")
    say(f"simulating {cycles} shift cycles")
    with open(out / "sim.log", "w") as log:
        result = subprocess.run(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("scan_tb:") or "SCAN" in line:
            print(line, flush=True)
    passed = result.returncode == 0 and "SCAN PASS" in result.stdout and not faults
    say("PASS" if passed else f"FAIL (simulator exit {result.returncode}, {len(faults)} trace faults)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
