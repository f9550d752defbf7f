"""Audit measurement aid, not a check: stored paths and fan-in cones by endpoint, unit and port"""

import argparse
import collections
import json
import time

import timing_graph
from timing_graph import bits_of, family_of, unit_of

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="output folder of measure.tcl")
arguments = parser.parse_args()
folder = arguments.folder
start = time.time()


def say(text):
    print(f"cones {folder}: {text} ({time.time() - start:.0f} s)", flush=True)


def tally():
    return {"endpoints": 0, "paths": 0, "max_paths": 0, "kept_pins": 0, "starts": 0, "registers": 0}


try:
    graph = timing_graph.Graph(folder)
    graph.build_reach()
except timing_graph.Unreadable as error:
    timing_graph.fail(error)
say(f"{graph.count} vertices, {len(graph.endpoints)} endpoints, {graph.port_count} input ports, {len(graph.clock_pins)} launching clock pins")

start_unit = [unit_of(name) for name in graph.start_names]
start_family = [family_of(name) for name in graph.start_names]
port_mask = (1 << graph.port_count) - 1

# Tally every endpoint by its own unit and family
by_unit = collections.defaultdict(tally)
by_family = collections.defaultdict(tally)
launch_unit = collections.Counter()
launch_family = collections.Counter()
kept_unit = collections.Counter()
pairs = collections.Counter()
port_endpoints = [0] * graph.port_count
port_endpoint_paths = [0] * graph.port_count
rows = []
for vertex in graph.endpoints:
    name = graph.names[vertex]
    tags = graph.tags(vertex)
    paths = len(tags)
    max_paths = sum(1 for tag in tags if tag[1] == "max")
    kept = {tag[2] for tag in tags if tag[2] != "null"}
    bits = graph.reach[vertex]
    registers = (bits >> graph.port_count).bit_count()
    starts = bits.bit_count()
    family = family_of(name)
    rows.append((name, paths, max_paths, len(kept), starts, registers))
    for table, key in ((by_unit, unit_of(name)), (by_family, family)):
        entry = table[key]
        entry["endpoints"] += 1
        entry["paths"] += paths
        entry["max_paths"] += max_paths
        entry["kept_pins"] += len(kept)
        entry["starts"] += starts
        entry["registers"] += registers
    for pin in kept:
        kept_unit[unit_of(pin)] += 1
    for bit in bits_of(bits & port_mask):
        port_endpoints[bit] += 1
        port_endpoint_paths[bit] += paths
    for bit in bits_of(bits >> graph.port_count):
        bit += graph.port_count
        launch_unit[start_unit[bit]] += 1
        launch_family[start_family[bit]] += 1
        pairs[(start_family[bit], family)] += 1
say("endpoints tallied")

# Sum the paths over the whole fan-out cone of each input port
port_vertices = [0] * graph.port_count
port_vertex_paths = [0] * graph.port_count
for vertex in range(graph.count):
    paths = graph.paths(vertex)
    for bit in bits_of(graph.reach[vertex] & port_mask):
        port_vertices[bit] += 1
        port_vertex_paths[bit] += paths
say("port cones summed")

# Write the tables
with open(f"{folder}/endpoints.tsv", "w") as handle:
    handle.write("endpoint\tpaths\tmax_paths\tkept_clock_pins\tstartpoints\tregisters\n")
    for row in rows:
        handle.write("\t".join(str(value) for value in row) + "\n")
with open(f"{folder}/ports.tsv", "w") as handle:
    handle.write("port\tendpoints\tendpoint_paths\tvertices\tvertex_paths\n")
    for bit, vertex in enumerate(graph.input_ports):
        handle.write(f"{graph.names[vertex]}\t{port_endpoints[bit]}\t{port_endpoint_paths[bit]}\t"
                     f"{port_vertices[bit]}\t{port_vertex_paths[bit]}\n")
with open(f"{folder}/pairs.tsv", "w") as handle:
    handle.write("launching_family\tendpoint_family\tregisters\n")
    for (source, target), count in pairs.most_common():
        handle.write(f"{source}\t{target}\t{count}\n")
totals = {
    "vertices": graph.count,
    "endpoints": len(graph.endpoints),
    "paths": sum(graph.paths(vertex) for vertex in range(graph.count)),
    "endpoint_paths": sum(row[1] for row in rows),
    "endpoint_max_paths": sum(row[2] for row in rows),
    "endpoint_kept_pins": sum(row[3] for row in rows),
    "endpoint_registers": sum(row[5] for row in rows),
    "input_ports": graph.port_count,
    "output_ports": sum(1 for v in range(graph.count) if "/" not in graph.names[v] and graph.directions[v] == "output"),
    "launching_clock_pins": len(graph.clock_pins),
}
with open(f"{folder}/cones.json", "w") as handle:
    json.dump({"totals": totals, "by_unit": by_unit, "by_family": by_family, "launch_unit": launch_unit,
               "launch_family": launch_family, "kept_unit": kept_unit}, handle, indent=1)
say(f"{totals['endpoint_paths']} paths at the endpoints, {totals['paths']} in all")
