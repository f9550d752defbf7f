"""Netlist for the timer, physical cells removed"""

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--physical", nargs="+", required=True, help="masters with no timing view")
arguments = parser.parse_args()

EMPTY = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*$")
MASTER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s")

with open(arguments.netlist) as handle:
    statements = handle.read().split(";")

# Drop the physical cells, which must connect nothing
kept = []
removed = {}
for statement in statements:
    master = MASTER.match(statement)
    if master and any(fnmatch.fnmatchcase(master.group(1), pattern) for pattern in arguments.physical):
        if not EMPTY.match(statement):
            print(f"timing netlist: {master.group(1)} has connections: {statement.strip()[:80]}")
            sys.exit(1)
        removed[master.group(1)] = removed.get(master.group(1), 0) + 1
        continue
    kept.append(statement)

with open(arguments.output, "w") as handle:
    handle.write(";".join(kept))
print(f"timing netlist: {arguments.output} leaves out {sum(removed.values())} physical cells of {len(removed)} masters")
