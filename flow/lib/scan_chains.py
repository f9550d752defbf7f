#!/usr/bin/env python3
# Scan chain definitions from a routed DEF

import argparse
import fnmatch
import hashlib
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Trace every scan chain of a routed DEF and write its chain definitions")
parser.add_argument("--def", dest="layout", required=True, type=pathlib.Path, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path, help="LEF files of every master")
parser.add_argument("--design", required=True)
parser.add_argument("--chains", required=True, type=int, help="number of scan_out ports")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--root", action="append", default=[], metavar="NAME=GROUP:CLOCK",
                    help="clock root (instance or port) and the shift group and clock that it carries")
parser.add_argument("--register", action="append", default=[], metavar="PATTERN",
                    help="instances that may stand in a chain as plain registers")
parser.add_argument("--lockup", action="append", default=[], metavar="PATTERN",
                    help="instances that may stand in a chain as lockup latches")
parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                    help="chain definitions of a hardened block, whose chains run through its instances")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan chains: {message}")


def unescape(name):
    return name.replace("\\", "")


# Read the pin directions of every master
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# Read instances, ports and signal nets of the routed DEF
def read_def(path):
    masters = {}
    nets = {}
    pin_net = {}
    ports = {}
    section = None
    current = None
    collecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with path.open() as layout:
        for line in layout:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                masters[unescape(words[1])] = words[2]
            elif section == "pins" and stripped.startswith("- "):
                words = stripped.split()
                port = unescape(words[1])
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    nets[current] = []
                    collecting = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if not collecting:
                    continue
                head = (stripped.split(" + ")[0] if " + " in stripped else stripped).strip()
                if head.startswith("+") or head.startswith("NEW"):
                    collecting = False
                    continue
                for instance, pin in pair.findall(head):
                    instance, pin = unescape(instance), unescape(pin)
                    key = ("", pin) if instance == "PIN" else (instance, pin)
                    nets[current].append(key)
                    pin_net[key] = current
                if "+" in stripped or stripped.endswith(";"):
                    collecting = False
    if not masters or not nets or not ports:
        fail(f"{path}: no components, ports or nets read")
    return masters, nets, pin_net, ports


# Read a hardened block's chain definitions
def read_block(path):
    chains = {}
    numbers = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            number, group, clock, scan_in, scan_out, cells, inversion = words[1:8]
            chains[scan_out] = {"number": int(number), "scan_in": scan_in, "elements": [],
                                "inversion": int(inversion), "cells": int(cells)}
            numbers[int(number)] = chains[scan_out]
        elif words[0] in ("cell", "register", "lockup"):
            numbers[int(words[1])]["elements"].append(words)
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains.values():
        if sum(1 for words in chain["elements"] if words[0] == "cell") != chain["cells"]:
            fail(f"{path}: chain {chain['number']} lists another number of cells than its header gives")
    return chains


directions = read_directions(args.lef)
masters, nets, pin_net, port_directions = read_def(args.layout)
blocks = {}
for entry in args.block:
    master, path = entry.split("=", 1)
    blocks[master] = read_block(pathlib.Path(path))
roots = {}
for entry in args.root:
    name, rest = entry.split("=", 1)
    group, clock = rest.split(":", 1)
    roots[name] = (group, clock)
print(f"scan chains: {args.layout}: {len(masters)} instances, {len(nets)} nets")


def master_of(instance):
    if instance not in masters:
        fail(f"no instance {instance}")
    return masters[instance]


def driver(key):
    net = pin_net.get(key)
    if net is None:
        fail(f"{key[0] or 'port'} {key[1]} is on no net")
    found = []
    for instance, pin in nets[net]:
        if pin_direction(instance, pin) == ("INPUT" if instance == "" else "OUTPUT"):
            found.append((instance, pin))
    if len(found) != 1:
        fail(f"net {net} has {len(found)} drivers")
    return found[0]


def pin_direction(instance, pin):
    if instance == "":
        if pin not in port_directions:
            fail(f"no port {pin}")
        return port_directions[pin]
    master = master_of(instance)
    if master not in directions or pin not in directions[master]:
        fail(f"no direction for pin {pin} of {master}")
    return directions[master][pin]


# Cell kinds by master name: data pin, whether the cell inverts, whether it stores
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
GATES = {"AND2": False, "OR2": False, "NAND2": True, "NOR2": True}


def gate_kind(master):
    for prefix, inverting in GATES.items():
        if master.startswith(prefix + "x"):
            return prefix, inverting
    return None


# Follow a pin back through buffers and inverters to a port, giving the port and the inversions on the way
def trace_to_port(key):
    inversions = 0
    while True:
        instance, pin = driver(key)
        if instance == "":
            return pin, inversions
        master = master_of(instance)
        if BUFFERS.match(master):
            key = (instance, "A")
        elif INVERTERS.match(master):
            inversions += 1
            key = (instance, "A")
        else:
            return None, inversions


# Follow a clock pin back through the clock tree to its root
def clock_root(key):
    while True:
        instance, pin = driver(key)
        if instance == "":
            return pin
        if instance in roots:
            return instance
        master = master_of(instance)
        if BUFFERS.match(master) or INVERTERS.match(master):
            key = (instance, "A")
        elif master.startswith("ICG"):
            key = (instance, "CLK")
        elif master in blocks:
            fail(f"a clock comes out of {instance}")
        else:
            fail(f"clock tree reaches {instance} ({master}), which is no listed root")


def element_clock(instance, clock_pin):
    root = clock_root((instance, clock_pin))
    if root not in roots:
        fail(f"{instance} is clocked from {root}, which is no listed root")
    return roots[root]


def allowed(instance, patterns, kind, scan_out):
    if not any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
        fail(f"{scan_out} passes {instance}, which is no {kind} that may stand in a chain")


# Trace one chain back from its scan_out port
# Each step records the element and the inversions between its output and the scan_out port.
def trace_chain(scan_out):
    elements = []
    inversions = 0
    key = ("", scan_out)
    while True:
        instance, pin = driver(key)
        if instance == "":
            if pin == args.scan_enable:
                fail(f"{scan_out} reaches the scan enable")
            return pin, elements, inversions
        master = master_of(instance)
        if master.startswith("SDFH"):
            elements.append(("cell", instance, master, None, inversions))
            inversions += 1
            key = (instance, "SI")
        elif re.match(r"^DFF\w*QN", master):
            allowed(instance, args.register, "register", scan_out)
            elements.append(("register", instance, master, element_clock(instance, "CLK"), inversions))
            inversions += 1
            key = (instance, "D")
        elif re.match(r"^DLL", master):
            allowed(instance, args.lockup, "lockup latch", scan_out)
            elements.append(("lockup", instance, master, element_clock(instance, "CLK"), inversions))
            key = (instance, "D")
        elif BUFFERS.match(master):
            key = (instance, "A")
        elif INVERTERS.match(master):
            inversions += 1
            key = (instance, "A")
        elif gate_kind(master):
            kind, inverting = gate_kind(master)
            data = []
            for input_pin in ("A", "B"):
                port, parity = trace_to_port((instance, input_pin))
                enabling = parity % 2 == (0 if kind in ("AND2", "NAND2") else 1)
                if port == args.scan_enable and enabling:
                    continue
                data.append(input_pin)
            if len(data) != 1:
                fail(f"{instance} ({master}) on {scan_out} has no single data input beside the scan enable")
            inversions += 1 if inverting else 0
            key = (instance, data[0])
        elif master in blocks:
            chain = blocks[master].get(pin)
            if chain is None:
                fail(f"{instance} pin {pin} ends no chain of {master}")
            group, clock = element_clock(instance, "clk")
            inner = []
            for words in chain["elements"]:
                kind = words[0]
                if kind == "cell":
                    inner.append(("cell", f"{instance}/{words[3]}", words[4], (group, clock), int(words[5])))
                else:
                    inner.append((kind, f"{instance}/{words[2]}", words[3], (group, clock), int(words[5])))
            # The block's inversions count from its scan_in, so turn them into inversions to its scan_out
            for kind, name, cell_master, cell_clock, from_in in reversed(inner):
                elements.append((kind, name, cell_master, cell_clock, inversions + chain["inversion"] - from_in))
            inversions += chain["inversion"]
            key = (instance, chain["scan_in"])
        else:
            fail(f"{scan_out} passes {instance} ({master}), which is no scan cell, register, latch, buffer or gate")


chains = []
for number in range(args.chains):
    scan_out = f"scan_out[{number}]"
    scan_in, elements, total = trace_chain(scan_out)
    if scan_in != f"scan_in[{number}]":
        fail(f"{scan_out} starts at {scan_in}")
    elements.reverse()
    if not any(element[0] == "cell" for element in elements):
        fail(f"{scan_out} has no scan cell")
    chains.append({"number": number, "scan_in": scan_in, "scan_out": scan_out, "elements": elements,
                   "inversion": total % 2})

# Give the top's own cells their clock and check that a chain's cells share one
for chain in chains:
    resolved = []
    for kind, name, master, clock, to_out in chain["elements"]:
        if kind == "cell" and clock is None:
            clock = element_clock(name, "CLK")
        resolved.append((kind, name, master, clock, to_out))
    chain["elements"] = resolved
    groups = {clock for kind, _, _, clock, _ in resolved if kind == "cell"}
    if len(groups) != 1:
        fail(f"chain {chain['number']} mixes the shift groups {sorted(groups)}")
    chain["group"], chain["clock"] = groups.pop()

# Check that every scan cell of the layout and of its blocks stands in exactly one chain
listed = [name for chain in chains for kind, name, *_ in chain["elements"] if kind == "cell"]
if len(listed) != len(set(listed)):
    fail("a scan cell stands in two chains")
expected = {name for name, master in masters.items() if master.startswith("SDFH")}
for instance, master in masters.items():
    if master in blocks:
        for chain in blocks[master].values():
            expected |= {f"{instance}/{words[3]}" for words in chain["elements"] if words[0] == "cell"}
missing = expected - set(listed)
if missing:
    fail(f"{len(missing)} scan cells stand in no chain, {sorted(missing)[0]} among them")
if set(listed) - expected:
    fail("a chain lists a cell that the layout does not hold")

# Write the definitions
digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
lines = [f"# Scan chains of {args.design}",
         f"# Written by flow/lib/scan_chains.py from the routed DEF; not to be edited by hand.",
         f"design {args.design}",
         f"source {args.layout.name} sha256 {digest}",
         f"chains {len(chains)}"]
for chain in chains:
    cells = sum(1 for element in chain["elements"] if element[0] == "cell")
    lines.append("")
    lines.append(f"chain {chain['number']} {chain['group']} {chain['clock']} {chain['scan_in']} {chain['scan_out']} "
                 f"{cells} {chain['inversion']}")
    position = 0
    for kind, name, master, (group, clock), to_out in chain["elements"]:
        from_in = (chain["inversion"] - to_out) % 2
        if kind == "cell":
            position += 1
            lines.append(f"cell {chain['number']} {position} {name} {master} {from_in}")
        else:
            lines.append(f"{kind} {chain['number']} {name} {master} {clock} {from_in}")
args.out.write_text("\n".join(lines) + "\n")

for chain in chains:
    counts = {kind: sum(1 for element in chain["elements"] if element[0] == kind) for kind in ("cell", "register", "lockup")}
    print(f"scan chains: chain {chain['number']} {chain['group']} on {chain['clock']}: {counts['cell']} cells, "
          f"{counts['register']} registers, {counts['lockup']} lockup latches, inversion {chain['inversion']}")
print(f"scan chains: {len(listed)} scan cells in {len(chains)} chains; wrote {args.out}")
