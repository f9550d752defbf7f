"""Instances of a structural netlist"""

import re

import figures

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)


def plain_name(name):
    """Instance name without the escapes of Verilog or of the chain file"""
    return re.sub(r"\\(.)", r"\1", name[1:] if name.startswith("\\") else name)


def modules(path):
    """{module: [(master, instance)]} of every module in the file"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise figures.Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
            statement = statement.split("endmodule", 1)[1]
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"\s*module\s+([\w$]+)", statement).group(1)
            found[current] = []
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement.strip())
        if current is None or not match:
            raise figures.Unreadable(f"{path}: statement not understood: {statement.strip()[:80]}")
        found[current].append((match.group(1), plain_name(match.group(2))))
    if not found:
        raise figures.Unreadable(f"{path}: no module")
    return found
