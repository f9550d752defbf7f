"""SLVT share verdict"""

import argparse
import fnmatch
import re

import figures
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--bank", required=True, help="netlist of the partition")
parser.add_argument("--top", required=True, help="netlist of the top")
parser.add_argument("--bank-module", required=True)
parser.add_argument("--top-module", required=True)
parser.add_argument("--excluded", nargs="+", required=True, help="masters left out of the count")
parser.add_argument("--share-max", type=float, required=True, help="percent")
arguments = parser.parse_args()

THRESHOLD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def count(path, module):
    """Cells of each threshold, cells left out, and the partitions instantiated"""
    found = netlist.modules(path)
    if module not in found:
        raise figures.Unreadable(f"{path}: no module {module}")
    tally = {"L": 0, "R": 0, "SL": 0}
    left_out = {}
    partitions = 0
    for master, _ in found[module]:
        if master == arguments.bank_module:
            partitions += 1
            continue
        pattern = next((pattern for pattern in arguments.excluded if fnmatch.fnmatchcase(master, pattern)), None)
        if pattern:
            left_out[pattern] = left_out.get(pattern, 0) + 1
            continue
        match = THRESHOLD.search(master)
        if not match:
            raise figures.Unreadable(f"{path}: cell {master} has no threshold suffix")
        tally[match.group(1)] += 1
    return tally, left_out, partitions


def main():
    verdict = figures.Verdict("slvt")
    bank, bank_out, _ = count(arguments.bank, arguments.bank_module)
    top, top_out, partitions = count(arguments.top, arguments.top_module)
    if partitions == 0:
        raise figures.Unreadable(f"{arguments.top}: no instance of {arguments.bank_module}")
    overall = {vt: top[vt] + partitions * bank[vt] for vt in top}
    print(f"{'level':24} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>7}")
    for label, tally, left_out in (("merge_bank", bank, bank_out), ("garmisch_wbm own cells", top, top_out),
                                   (f"overall, {partitions} banks", overall, {})):
        cells = sum(tally.values())
        share = 100.0 * tally["SL"] / cells if cells else float("nan")
        print(f"{label:24} {tally['L']:8d} {tally['R']:8d} {tally['SL']:8d} {share:6.2f}%")
        if left_out:
            print(f"slvt: {label} leaves out " + ", ".join(f"{n} {p}" for p, n in sorted(left_out.items())))
        verdict.judge(label, cells > 0 and share <= arguments.share_max,
                      f"{tally['SL']} of {cells} cells SLVT, {share:.2f}% against at most {arguments.share_max:.1f}%,")
    verdict.close()


figures.run("slvt", main)
