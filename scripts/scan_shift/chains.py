#!/usr/bin/env python3
# Chain tables of the scan shift bench

import argparse
import pathlib
import re
import sys

BANKS = 4
CHAINS_PER_GROUP = 8
GROUPS = ["top"] + [f"bank{bank}" for bank in range(BANKS)]

parser = argparse.ArgumentParser(description="Write the bench's chain tables from the handed-off chain definitions")
parser.add_argument("--bank-chains", required=True, type=pathlib.Path)
parser.add_argument("--top-chains", required=True, type=pathlib.Path)
parser.add_argument("--bank-netlist", required=True, type=pathlib.Path)
parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
parser.add_argument("--stagger", nargs="+", required=True, help="shift clocks from the first tap to the last")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"chains: {message}")


# Read a chain definitions file
def read_chains(path, design, count):
    chains = {}
    seen_design = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "design":
            seen_design = words[1]
        elif words[0] in ("source", "chains"):
            continue
        elif words[0] == "chain" and len(words) == 8:
            chain = int(words[1])
            chains[chain] = {"group": words[2], "clock": words[3], "scan_in": words[4], "scan_out": words[5],
                             "cells": int(words[6]), "inversion": int(words[7]), "elements": []}
        elif words[0] == "cell" and len(words) == 6:
            chain = chains[int(words[1])]
            cells = [element for element in chain["elements"] if element[0] == "cell"]
            if int(words[2]) != len(cells) + 1:
                fail(f"{where}: cell position {words[2]} out of order")
            chain["elements"].append(("cell", words[3], words[4], chain["clock"], int(words[5])))
        elif words[0] in ("register", "lockup") and len(words) == 6:
            chains[int(words[1])]["elements"].append((words[0], words[2], words[3], words[4], int(words[5])))
        else:
            fail(f"{where}: line not understood: {line}")
    if seen_design != design:
        fail(f"{path}: written for {seen_design}, not {design}")
    if sorted(chains) != list(range(count)):
        fail(f"{path}: expected chains 0 to {count - 1}")
    for chain, entry in chains.items():
        cells = [element for element in entry["elements"] if element[0] == "cell"]
        if len(cells) != entry["cells"]:
            fail(f"{path}: chain {chain} is given {entry['cells']} cells and lists {len(cells)}")
        if entry["scan_in"] != f"scan_in[{chain}]" or entry["scan_out"] != f"scan_out[{chain}]":
            fail(f"{path}: chain {chain} runs from {entry['scan_in']} to {entry['scan_out']}")
    return chains


# Collect every cell instance of a module and its master
def read_cells(path, module):
    text = path.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.index("\nendmodule", start.end())
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text[start.end():end], re.M):
        master, name = match.groups()
        cells[name.lstrip("\\")] = master
    return cells


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


# Give the shift edge on which each flop takes the bit that scan_in held before the first edge
# A flop takes it one edge after the flop before it, unless a lockup latch on a later stagger tap than that flop's
# clock stands between them, with the second flop on the latch's clock: that flop then takes the bit on the same edge.
def flop_edges(entry, taps):
    edges = []
    edge = 0
    previous_clock = None
    same_edge_clock = None
    for kind, name, master, clock, inversion in entry["elements"]:
        if clock not in taps:
            fail(f"{name} is on {clock}, which is no stagger tap")
        if kind == "lockup":
            same_edge_clock = clock if previous_clock and taps[clock] > taps[previous_clock] else None
            continue
        if not (same_edge_clock == clock and edge > 0):
            edge += 1
        same_edge_clock = None
        previous_clock = clock
        edges.append(edge)
    return edges


bank = read_chains(args.bank_chains, "merge_bank", CHAINS_PER_GROUP)
bank_listed = [element[1] for entry in bank.values() for element in entry["elements"] if element[0] == "cell"]
if len(bank_listed) != len(set(bank_listed)):
    fail(f"{args.bank_chains}: a scan flop is listed twice")
top = read_chains(args.top_chains, "garmisch_wbm", CHAINS_PER_GROUP * len(GROUPS))
bank_cells = read_cells(args.bank_netlist, "merge_bank")
top_cells = read_cells(args.top_netlist, "garmisch_wbm")
taps = {clock: tap for tap, clock in enumerate(args.stagger)}

for number in range(BANKS):
    if top_cells.get(f"u_bank{number}") != "merge_bank":
        fail(f"top netlist has no merge_bank instance u_bank{number}")

# Check every element against its netlist, and every scan flop of the netlists against the chains
seen = {"top": set(), "bank": set()}
for chain, entry in top.items():
    group = GROUPS[chain // CHAINS_PER_GROUP]
    if entry["group"] != group:
        fail(f"top chain {chain} is given group {entry['group']}, and scan_in[{chain}] feeds {group}")
    for kind, name, master, clock, inversion in entry["elements"]:
        if "/" in name:
            instance, inner = name.split("/", 1)
            cells, label = bank_cells, "bank"
            if top_cells.get(instance) != "merge_bank":
                fail(f"top chain {chain}: {instance} is no merge_bank instance")
        else:
            inner, cells, label = name, top_cells, "top"
        if cells.get(inner) != master:
            fail(f"top chain {chain}: {name} is not a {master} of the {label} netlist")
        if kind == "cell":
            if not master.startswith("SDFH"):
                fail(f"top chain {chain}: {name} is a {master}, not a scan flop")
            key = name if label == "top" else inner
            if label == "top" and key in seen["top"]:
                fail(f"top chain {chain}: {name} is listed twice")
            seen[label].add(key)
for label, cells in (("top", top_cells), ("bank", bank_cells)):
    unlisted = {name for name, master in cells.items() if master.startswith("SDFH")} - seen[label]
    if unlisted:
        fail(f"{label}: {len(unlisted)} scan flops of the netlist stand in no chain, {sorted(unlisted)[0]} among them")

# Check that each bank chain of the top is the bank's own chain, with the same order and inversions
for chain, entry in top.items():
    if entry["group"] == "top":
        continue
    instance = f"u_{entry['group']}"
    inner = bank[chain % CHAINS_PER_GROUP]
    outer = [(name.split("/", 1)[1], master, inversion) for kind, name, master, clock, inversion in entry["elements"]
             if kind == "cell"]
    offset = outer[0][2] ^ inner["elements"][0][4]
    if [(name, master, inversion ^ offset) for name, master, inversion in outer] != \
       [(name, master, inversion) for kind, name, master, clock, inversion in inner["elements"] if kind == "cell"]:
        fail(f"top chain {chain} through {instance} differs from bank chain {chain % CHAINS_PER_GROUP}")
print(f"chains: {sum(len(group) for group in seen.values())} scan flops checked against both netlists, "
      f"every bank chain equal to the bank's own")

# Write the tables and the task that reads every chain flop
ports = []
for chain in range(len(top)):
    entry = top[chain]
    cells = [element for element in entry["elements"] if element[0] == "cell"]
    edges = flop_edges(entry, taps)
    cell_edges = [edge for edge, element in zip(edges, [e for e in entry["elements"] if e[0] != "lockup"])
                  if element[0] == "cell"]
    if cell_edges != list(range(cell_edges[0], cell_edges[0] + len(cells))):
        fail(f"chain {chain}: its scan flops do not take one edge each")
    ports.append({"group": GROUPS.index(entry["group"]), "cells": cells, "lead": cell_edges[0] - 1,
                  "latency": edges[-1], "inversion": entry["inversion"]})
longest = max(len(port["cells"]) for port in ports)


def bits(values):
    return "{" + ", ".join(str(value) for value in values) + "}"


lines = ["// Scan chain tables, written by scripts/scan_shift/chains.py from the chain definitions", ""]
lines.append(f"localparam int CHAINS = {len(ports)};")
lines.append(f"localparam int LONGEST = {longest};")
lines.append("localparam int FLOPS [CHAINS] = '" + bits(len(port["cells"]) for port in ports) + ";")
lines.append("localparam int GROUP [CHAINS] = '" + bits(port["group"] for port in ports) + ";")
lines.append("localparam int LEAD [CHAINS] = '" + bits(port["lead"] for port in ports) + ";")
lines.append("localparam int LATENCY [CHAINS] = '" + bits(port["latency"] for port in ports) + ";")
lines.append("localparam bit CHAIN_INVERSION [CHAINS] = '" + bits(port["inversion"] for port in ports) + ";")

# Inversion from scan_in to each flop's QN, position LONGEST first
patterns = []
for port in ports:
    padded = [0] * (longest - len(port["cells"])) + [element[4] for element in reversed(port["cells"])]
    patterns.append(f"{longest}'b" + "".join(str(value) for value in padded))
lines.append("localparam logic [LONGEST:1] FLOP_INVERSION [CHAINS] = '{")
lines.append(",\n".join(f"  {pattern}" for pattern in patterns))
lines.append("};")
lines.append("")
lines.append("logic [LONGEST:1] flop_state [CHAINS];")
lines.append("logic [LONGEST:1] flop_enable [CHAINS];")
lines.append("")
lines.append("task automatic read_flops();")
for number, port in enumerate(ports):
    lines.append(f"  // scan_in[{number}], {GROUPS[port['group']]}")
    for position, (kind, name, master, clock, inversion) in enumerate(port["cells"], 1):
        path = "dut." + ".".join(escaped(part) for part in name.split("/"))
        lines.append(f"  flop_state[{number}][{position}] = {path}.QN;")
        lines.append(f"  flop_enable[{number}][{position}] = {path}.SE;")
lines.append("endtask")
args.out.write_text("\n".join(lines) + "\n")

summary = ", ".join(f"{group} {sorted(set(len(port['cells']) for port in ports if port['group'] == index))}"
                    for index, group in enumerate(GROUPS))
print(f"chains: {len(ports)} chains, scan flops per chain: {summary}; wrote {args.out}")
