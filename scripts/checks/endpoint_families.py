"""Group the worst setup endpoints of the top by family"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="lines of slack, start and end, as worst_endpoints.tcl writes them")
parser.add_argument("--count", type=int, default=200, help="worst endpoints to group")
arguments = parser.parse_args()

# Families by start and end, first match wins
FAMILIES = [
    ("memory controller ready port to the outbound queue", r"^mc[rw]_ready$", r"^u_queue\."),
    ("bank offer to the tracker's written match", r"^u_bank\d/mop_", r"written_match"),
    ("bank offer to the tracker's valid bits", r"^u_bank\d/mop_", r"^u_tracker\.entry_valid"),
    ("bank offer to the offer copies", r"^u_bank\d/mop_", r"^u_tracker\.g_offer"),
    ("bank offer to the operation payload", r"^u_bank\d/mop_", r"^u_arbiter\.op_"),
    ("operation register through the releases to a bank pin", r"^u_arbiter\.op_", r"^u_bank\d/"),
    ("ingress head through the crossbar to a bank pin", r"^u_ingress\d\.", r"^u_bank\d/"),
    ("mesh valid pin to the ingress payload", r"^ev\d_valid$", r"^u_ingress\d\."),
    ("mesh address pin to the tracker's lookup", r"^ev\d_addr", r"^u_tracker\."),
    ("mesh address pin to the ingress", r"^ev\d_addr", r"^u_ingress\d\."),
]


def family(start, end):
    for name, start_pattern, end_pattern in FAMILIES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    unit = lambda name: re.match(r"[^./]+", name).group(0)
    return f"{unit(start)} to {unit(end)}"


rows = []
with open(arguments.endpoints) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"families: {arguments.endpoints}:{number}: not three fields")
        rows.append((float(fields[0]), fields[1].replace("\\", ""), fields[2].replace("\\", "")))
if len(rows) < arguments.count:
    sys.exit(f"families: {len(rows)} endpoints in {arguments.endpoints}, fewer than {arguments.count}")
rows.sort()

groups = {}
for slack, start, end in rows[:arguments.count]:
    groups.setdefault(family(start, end), []).append((slack, start, end))
failing = sum(1 for slack, _, _ in rows if slack < 0)
print(f"families: {failing} endpoints fail of {len(rows)} read; the worst {arguments.count} by family:")
print(f"{'family':58} {'ends':>5} {'worst ps':>9}  worst path")
for name, members in sorted(groups.items(), key=lambda item: item[1][0][0]):
    slack, start, end = members[0]
    print(f"{name:58} {len(members):5d} {slack:9.1f}  {start} to {end}")
