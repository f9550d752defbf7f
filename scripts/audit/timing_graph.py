"""Audit measurement aid, not a check: the timer's graph as measure.tcl writes it"""

import collections
import re
import sys

THROUGH = {"wire", "combinational", "Latch D to Q"}
LAUNCH = {"Reg Clk to Q", "Latch En to Q"}
CHECKS = {"setup", "hold", "width", "period", "recovery", "removal", "skew", "nochange"}
INDEX = re.compile(r"\[\d+\]")
# Tag group index of a vertex that has no arrivals
NO_GROUP = (1 << 24) - 1
TAG = re.compile(r"^\s+\d+\s+\d+\s+\S+\s+([\^v])(min|max)\s+(.*?)crpr_pin\s+(\S+)(.*)$")


class Unreadable(Exception):
    pass


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def family_of(name):
    """Name with every index starred and the register's cell suffix dropped, banks merged"""
    instance, _, pin = name.rpartition("/")
    instance = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    instance = re.sub(r"^u_bank\d", "u_bank*", instance)
    return INDEX.sub("[*]", f"{instance}/{pin}" if instance else pin)


def read_tag_groups(path):
    """Each tag group's tags as (transition, min or max, launching clock pin, the rest)"""
    groups = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Group"):
                fields = line.split()
                current = groups.setdefault(int(fields[1]), [])
            elif line.startswith("Longest hash bucket") or not line.strip():
                continue
            else:
                match = TAG.match(line)
                if not match or current is None:
                    raise Unreadable(f"{path}: unparsed tag line {line.strip()[:100]}")
                transition, side, _, pin, rest = match.groups()
                current.append((transition, side, pin.replace("\\", ""), rest.strip()))
    return groups


class Graph:
    def __init__(self, folder):
        self.folder = folder
        self.names = []
        self.directions = []
        self.groups = []
        self.fanout = collections.defaultdict(list)
        self.fanin = collections.defaultdict(list)
        self.launches = collections.defaultdict(list)
        self.launched_by = {}
        self.roles = collections.Counter()
        with open(f"{folder}/graph.tsv") as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "V" and len(fields) == 5:
                    self.names.append(fields[2])
                    self.directions.append(fields[3])
                    group = int(fields[4])
                    self.groups.append(-1 if group == NO_GROUP else group)
                elif fields[0] == "E" and len(fields) == 5:
                    source, target, role, disabled = int(fields[1]), int(fields[2]), fields[3], fields[4]
                    self.roles[(role, bool(disabled))] += 1
                    if disabled:
                        continue
                    if role in THROUGH:
                        self.fanout[source].append(target)
                        self.fanin[target].append(source)
                    elif role in LAUNCH:
                        self.launches[source].append(target)
                        self.launched_by[target] = source
                    elif role not in CHECKS:
                        raise Unreadable(f"{folder}/graph.tsv: unknown edge role {role}")
                else:
                    raise Unreadable(f"{folder}/graph.tsv: unparsed line {line[:80]}")
        self.count = len(self.names)
        self.tag_groups = read_tag_groups(f"{folder}/tag_groups.txt")
        missing = {group for group in self.groups if group >= 0 and group not in self.tag_groups}
        if missing:
            raise Unreadable(f"{folder}: {len(missing)} tag groups named by vertices are not in tag_groups.txt")
        self.vertex_of = {}
        for index, name in enumerate(self.names):
            if not name.endswith(" driver"):
                self.vertex_of.setdefault(name, index)
        with open(f"{folder}/endpoints.txt") as handle:
            names = [line.strip() for line in handle if line.strip()]
        unknown = [name for name in names if name not in self.vertex_of]
        if unknown:
            raise Unreadable(f"{folder}: endpoint {unknown[0]} and {len(unknown) - 1} more have no vertex")
        self.endpoints = [self.vertex_of[name] for name in names]

    def tags(self, vertex):
        return self.tag_groups.get(self.groups[vertex], [])

    def paths(self, vertex):
        return len(self.tags(vertex))

    def build_reach(self):
        """Startpoint set of every vertex as a bit mask, input ports first, then launching clock pins"""
        self.input_ports = [v for v in range(self.count) if "/" not in self.names[v] and self.directions[v] == "input"]
        self.clock_pins = sorted(self.launches)
        self.start_names = [self.names[v] for v in self.input_ports] + [self.names[v] for v in self.clock_pins]
        self.port_count = len(self.input_ports)
        self.start_bit = {}
        reach = [0] * self.count
        for bit, vertex in enumerate(self.input_ports):
            reach[vertex] |= 1 << bit
            self.start_bit[self.names[vertex]] = bit
        for offset, vertex in enumerate(self.clock_pins):
            bit = self.port_count + offset
            self.start_bit[self.names[vertex]] = bit
            for target in self.launches[vertex]:
                reach[target] |= 1 << bit
        pending = {v: len(sources) for v, sources in self.fanin.items() if sources}
        ready = [v for v in range(self.count) if v not in pending]
        self.order = []
        while ready:
            vertex = ready.pop()
            self.order.append(vertex)
            bits = reach[vertex]
            for target in self.fanout.get(vertex, ()):
                reach[target] |= bits
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)
        if len(self.order) != self.count:
            raise Unreadable(f"{self.folder}: {self.count - len(self.order)} vertices sit on a loop of enabled edges")
        self.reach = reach

    def mask(self, pattern):
        """Startpoints whose name matches a regular expression"""
        compiled = re.compile(pattern)
        bits = 0
        for name, bit in self.start_bit.items():
            if compiled.search(name):
                bits |= 1 << bit
        return bits


def bits_of(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def fail(error):
    print(f"audit: {error}")
    sys.exit(1)
