"""Scan chain length verdict"""

import argparse
import re

import figures
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=4, metavar=("NAME", "CHAINS", "NETLIST", "MODULE"), required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--spread-max", type=float, required=True, help="percent of the shortest chain")
parser.add_argument("--scan-flop", required=True, help="pattern of the scan flop masters")
arguments = parser.parse_args()

HEAD = re.compile(r"^chain (\d+) (\S+) (\S+) (\d+) ([01])$")
MEMBER = re.compile(r"^(\d+) (\d+) (\S+)$")


def read_chains(path):
    """{chain: (declared length, [instances in order])}"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise figures.Unreadable(f"{path}: {error.strerror}")
    chains = {}
    members = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if match := HEAD.match(line):
            chain = int(match.group(1))
            if chain in chains:
                raise figures.Unreadable(f"{path}:{number}: chain {chain} declared twice")
            chains[chain] = int(match.group(4))
        elif match := MEMBER.match(line):
            chain, position = int(match.group(1)), int(match.group(2))
            run = members.setdefault(chain, [])
            if position != len(run) + 1:
                raise figures.Unreadable(f"{path}:{number}: chain {chain} position {position} out of order")
            run.append(netlist.plain_name(match.group(3)))
        else:
            raise figures.Unreadable(f"{path}:{number}: line not understood: {line[:80]}")
    if set(members) - set(chains):
        raise figures.Unreadable(f"{path}: members of undeclared chains {sorted(set(members) - set(chains))}")
    return {chain: (length, members.get(chain, [])) for chain, length in chains.items()}


def main():
    verdict = figures.Verdict("chains")
    flop = re.compile(arguments.scan_flop)
    for name, chain_file, netlist_file, module in arguments.level:
        chains = read_chains(chain_file)
        cells = netlist.modules(netlist_file).get(module)
        if cells is None:
            raise figures.Unreadable(f"{netlist_file}: no module {module}")
        lengths = [len(run) for _, run in chains.values()]
        for chain in sorted(chains):
            declared, run = chains[chain]
            if declared != len(run):
                verdict.judge(f"{name} chain {chain}", False, f"declares {declared} flops and lists {len(run)},")

        # Count and balance
        verdict.judge(f"{name} count", len(chains) == arguments.chains,
                      f"{len(chains)} chains against {arguments.chains},")
        shortest, longest = (min(lengths), max(lengths)) if lengths else (0, 0)
        spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
        verdict.judge(f"{name} spread", spread <= arguments.spread_max,
                      f"lengths {shortest} to {longest}, {spread:.2f}% of the shortest against at most {arguments.spread_max:.1f}%,")

        # Members against the netlist's scan flops
        scan_flops = {instance for master, instance in cells if flop.match(master)}
        listed = [instance for _, run in chains.values() for instance in run]
        doubles = len(listed) - len(set(listed))
        strangers = set(listed) - scan_flops
        missing = scan_flops - set(listed)
        verdict.judge(f"{name} members", not doubles and not strangers and not missing,
                      f"{len(listed)} listed, {len(scan_flops)} scan flops in the netlist, {doubles} listed twice, "
                      f"{len(strangers)} not scan flops, {len(missing)} in no chain,")
    verdict.close()


figures.run("chains", main)
