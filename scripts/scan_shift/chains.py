#!/usr/bin/env python3
# Chain tables of the scan shift bench

import argparse
import pathlib
import re
import sys

BANKS = 4
CHAINS_PER_GROUP = 8

parser = argparse.ArgumentParser(description="Write the bench's chain tables from the stitch's chain definitions")
parser.add_argument("--bank-chains", required=True, type=pathlib.Path)
parser.add_argument("--top-chains", required=True, type=pathlib.Path)
parser.add_argument("--bank-netlist", required=True, type=pathlib.Path)
parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"chains: {message}")


# Read one chain file: the header lines, then one line per flop
def read_chains(path):
    headers = {}
    members = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 6:
            headers[int(words[1])] = (words[2], words[3], int(words[4]), int(words[5]))
        elif len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            chain, position = int(words[0]), int(words[1])
            run = members.setdefault(chain, [])
            if position != len(run) + 1:
                fail(f"{path}:{number}: position {position} out of order")
            run.append(words[2].replace("\\", ""))
        else:
            fail(f"{path}:{number}: line not understood: {line}")
    if sorted(headers) != list(range(CHAINS_PER_GROUP)) or sorted(members) != list(range(CHAINS_PER_GROUP)):
        fail(f"{path}: expected chains 0 to {CHAINS_PER_GROUP - 1}")
    for chain, (scan_in, scan_out, length, inverting) in headers.items():
        if length != len(members[chain]):
            fail(f"{path}: chain {chain} is given {length} flops and lists {len(members[chain])}")
        if inverting != length % 2:
            fail(f"{path}: chain {chain} inversion {inverting} does not follow from {length} inverting flops")
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            fail(f"{path}: chain {chain} runs from {scan_in} to {scan_out}")
    return headers, members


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


bank_headers, bank_members = read_chains(args.bank_chains)
top_headers, top_members = read_chains(args.top_chains)
bank_cells = read_cells(args.bank_netlist, "merge_bank")
top_cells = read_cells(args.top_netlist, "garmisch_wbm")

# Check that every listed flop is a scan flop of its netlist, listed once
for label, members, cells in (("bank", bank_members, bank_cells), ("top", top_members, top_cells)):
    seen = set()
    for chain, run in members.items():
        for name in run:
            if name not in cells:
                fail(f"{label} chain {chain}: {name} is not in the netlist")
            if not cells[name].startswith("SDFH"):
                fail(f"{label} chain {chain}: {name} is a {cells[name]}, not a scan flop")
            if name in seen:
                fail(f"{label} chain {chain}: {name} is listed twice")
            seen.add(name)
    unlisted = sum(1 for master in cells.values() if master.startswith("SDFH")) - len(seen)
    if unlisted:
        fail(f"{label}: {unlisted} scan flops of the netlist stand in no chain")
    print(f"chains: {label}: {len(seen)} scan flops in {len(members)} chains, every one found in the netlist")

for bank in range(BANKS):
    if top_cells.get(f"u_bank{bank}") != "merge_bank":
        fail(f"top netlist has no merge_bank instance u_bank{bank}")

# List the 40 chains by scan port
chains = []
for chain in range(CHAINS_PER_GROUP):
    chains.append(("top", chain, "dut.", top_members[chain]))
for bank in range(BANKS):
    for chain in range(CHAINS_PER_GROUP):
        chains.append((f"bank{bank}", chain, f"dut.u_bank{bank}.", bank_members[chain]))
longest = max(len(run) for *_, run in chains)

# Write the tables and the task that reads every chain flop
lines = ["// Scan chain tables, written by scripts/scan_shift/chains.py from the chain definitions", ""]
lines.append(f"localparam int CHAINS = {len(chains)};")
lines.append(f"localparam int LONGEST = {longest};")
lines.append("localparam int FLOPS [CHAINS] = '{" + ", ".join(str(len(run)) for *_, run in chains) + "};")
lines.append("localparam int GROUP [CHAINS] = '{" + ", ".join("0" if group == "top" else str(int(group[4:]) + 1)
                                                            for group, *_ in chains) + "};")
lines.append("")
lines.append("logic [LONGEST:1] flop_state [CHAINS];")
lines.append("logic [LONGEST:1] flop_enable [CHAINS];")
lines.append("")
lines.append("task automatic read_flops();")
for port, (group, chain, prefix, run) in enumerate(chains):
    lines.append(f"  // scan_in[{port}], {group} chain {chain}")
    for position, name in enumerate(run, 1):
        lines.append(f"  flop_state[{port}][{position}] = {prefix}{escaped(name)}.QN;")
        lines.append(f"  flop_enable[{port}][{position}] = {prefix}{escaped(name)}.SE;")
lines.append("endtask")
args.out.write_text("\n".join(lines) + "\n")

summary = ", ".join(f"{label} {sorted(set(len(run) for run in members.values()))}"
                    for label, members in (("top", top_members), ("bank", bank_members)))
print(f"chains: {len(chains)} chains, flops per chain: {summary}; wrote {args.out}")
