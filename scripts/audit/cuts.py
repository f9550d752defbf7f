"""Audit measurement aid, not a check: timing arcs that an RTL change would remove, as set_disable_timing"""

import argparse
import collections
import os
import re

import timing_graph
from timing_graph import family_of

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="output folder of measure.tcl on the base netlist")
parser.add_argument("change", choices=["payload", "compare", "select"])
parser.add_argument("output", help="Tcl file of cuts")
arguments = parser.parse_args()

PAYLOAD = re.compile(r"^u_ingress([01])\.(head|skid)_(data|mask|addr|bank)\[(\d+)\]\$\S+/D$")
BANK_PIN = re.compile(r"^u_bank[0-3]/req_(data|mask|addr)\[(\d+)\]$")
ADDRESS = r"^u_ingress[01]\.(head|skid)_addr\[\d+\]\$\S+/CLK$"
# Line address bit i of a channel is bit i + 6 of its byte address port
LINE_OFFSET = 6


def say(text):
    print(f"cuts {arguments.change}: {text}", flush=True)


def exclusive_region(graph, targets):
    """Vertices whose every endpoint downstream lies in the targets"""
    endpoints = set(graph.endpoints)
    feeds_target = [False] * graph.count
    feeds_other = [False] * graph.count
    for vertex in reversed(graph.order):
        if vertex in targets:
            feeds_target[vertex] = True
        elif vertex in endpoints:
            feeds_other[vertex] = True
        for successor in graph.fanout.get(vertex, ()):
            feeds_target[vertex] |= feeds_target[successor]
            feeds_other[vertex] |= feeds_other[successor]
    return {v for v in range(graph.count) if feeds_target[v] and not feeds_other[v]}


def register_bits(graph):
    """Bit of each register by its name without pin and cell suffix"""
    bits = {}
    for name, bit in graph.start_bit.items():
        bits[re.sub(r"(\$_[A-Z0-9_]+_)?/[A-Za-z]+$", "", name)] = bit
    return bits


def cut_at_boundary(graph, keep_of):
    """Cut every arc into the targets' exclusive fan-in that carries a startpoint outside the target's keep set"""
    targets = set(keep_of)
    region = exclusive_region(graph, targets)
    say(f"{len(targets)} targets, {len(region)} vertices in their exclusive fan-in")
    cut = set()
    kept = set()
    for target, keep in keep_of.items():
        stack = [target]
        seen = {target}
        while stack:
            vertex = stack.pop()
            for source in graph.fanin.get(vertex, ()):
                if not graph.reach[source] & ~keep:
                    kept.add((source, vertex))
                elif source in region and graph.fanin.get(source):
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
                else:
                    cut.add((source, vertex))
    conflicts = cut & kept
    if conflicts:
        say(f"{len(conflicts)} arcs are kept for one target and cut for another, and stay")
    return cut - conflicts


def payload_keep(graph):
    """Each ingress payload register keeps its own bit, the same bit of the other slot and its port bit"""
    registers = register_bits(graph)
    keep_of = {}
    for vertex in graph.endpoints:
        match = PAYLOAD.match(graph.names[vertex])
        if not match:
            continue
        channel, _, field, index = match.groups()
        keep = 0
        for slot in ("head", "skid"):
            keep |= 1 << registers[f"u_ingress{channel}.{slot}_{field}[{index}]"]
        if field == "bank":
            ports = [f"ev{channel}_addr[{bit}]" for bit in range(LINE_OFFSET, LINE_OFFSET + 40)]
        elif field == "addr":
            ports = [f"ev{channel}_addr[{int(index) + LINE_OFFSET}]"]
        else:
            ports = [f"ev{channel}_{field}[{index}]"]
        for port in ports:
            keep |= 1 << graph.start_bit[port]
        keep_of[vertex] = keep
    return keep_of


def select_keep(graph):
    """Each bank request pin keeps the same bit of both ingress heads"""
    registers = register_bits(graph)
    keep_of = {}
    for vertex in graph.endpoints:
        match = BANK_PIN.match(graph.names[vertex])
        if not match:
            continue
        field, index = match.groups()
        keep = 0
        for channel in ("0", "1"):
            keep |= 1 << registers[f"u_ingress{channel}.head_{field}[{index}]"]
        keep_of[vertex] = keep
    return keep_of


def cut_compare(graph):
    """Cut the arcs where logic of two or more ingress address registers alone joins other logic"""
    addresses = graph.mask(ADDRESS)
    cut = set()
    for source in range(graph.count):
        bits = graph.reach[source]
        if not bits or bits & ~addresses or bits.bit_count() < 2:
            continue
        for target in graph.fanout.get(source, ()):
            if graph.reach[target] & ~addresses:
                cut.add((source, target))
    return cut


def describe(graph, cut):
    """Registers per endpoint family before and after the cut, from the graph alone"""
    before = collections.Counter()
    for vertex in graph.endpoints:
        before[family_of(graph.names[vertex])] += (graph.reach[vertex] >> graph.port_count).bit_count()
    for source, target in cut:
        graph.fanout[source].remove(target)
        graph.fanin[target].remove(source)
    graph.build_reach()
    after = collections.Counter()
    for vertex in graph.endpoints:
        after[family_of(graph.names[vertex])] += (graph.reach[vertex] >> graph.port_count).bit_count()
    changed = sorted(before, key=lambda family: after[family] - before[family])
    for family in changed[:12]:
        if after[family] != before[family]:
            say(f"{family}: {before[family]} to {after[family]} register fan-ins")
    say(f"all endpoints: {sum(before.values())} to {sum(after.values())} register fan-ins")


def command(graph, source, target):
    """set_disable_timing for one arc: a cell arc by its pins, a wire by every arc out of the load pin"""
    source_name, target_name = graph.names[source], graph.names[target]
    target_cell, _, target_pin = target_name.rpartition("/")
    source_cell, _, source_pin = source_name.rpartition("/")
    if source_cell == target_cell and graph.directions[source] == "input":
        return f"set_disable_timing -from {source_pin} -to {target_pin} [get_cells {{{target_cell}}}]"
    if target in endpoint_set:
        return None
    return f"set_disable_timing -from {target_pin} [get_cells {{{target_cell}}}]"


try:
    graph = timing_graph.Graph(arguments.folder)
    graph.build_reach()
except timing_graph.Unreadable as error:
    timing_graph.fail(error)
endpoint_set = set(graph.endpoints)

if arguments.change == "payload":
    arcs = cut_at_boundary(graph, payload_keep(graph))
elif arguments.change == "select":
    arcs = cut_at_boundary(graph, select_keep(graph))
else:
    arcs = cut_compare(graph)
commands = set()
skipped = set()
for source, target in arcs:
    line = command(graph, source, target)
    if line is None:
        skipped.add((source, target))
    else:
        commands.add(line)
if skipped:
    say(f"{len(skipped)} arcs end on an endpoint and are not cut")
arcs -= skipped
say(f"{len(arcs)} arcs, {len(commands)} commands")
describe(graph, arcs)

os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
with open(arguments.output, "w") as handle:
    handle.write(f"# Arcs that the {arguments.change} change removes, written by scripts/audit/cuts.py from {arguments.folder}\n")
    for line in sorted(commands):
        handle.write(line + "\n")
    handle.write(f"incr cuts {len(commands)}\n")
