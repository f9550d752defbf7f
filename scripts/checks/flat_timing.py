"""Flat timing verdict"""

import argparse
import os

import figures

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--banks", type=int, required=True)
parser.add_argument("--slack-min", type=float, required=True)
arguments = parser.parse_args()


def main():
    verdict = figures.Verdict("flat timing")
    rows = []
    clocks = set()
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{mode}_{corner}.figures")
            lines = figures.read(path)
            if figures.value(lines, "mode", path=path) != [mode] or figures.value(lines, "corner", path=path) != [corner]:
                raise figures.Unreadable(f"{path}: written for another mode or corner")
            clocks.add(figures.value(lines, "clocks", path=path)[0])

            # Every bank linked from its netlist
            banks = [line for line in lines if line[0] == "bank"]
            verdict.judge(f"{mode} {corner} banks", len(banks) == arguments.banks and all(int(line[2]) > 0 for line in banks),
                          f"{len(banks)} bank instances linked flat, {arguments.banks} wanted,")

            # Parasitics on every loaded net
            other = int(figures.value(lines, "unannotated_other", path=path)[0])
            verdict.judge(f"{mode} {corner} parasitics", other == 0, f"{other} loaded nets without parasitics,")

            # Worst slack of each check
            for check in ("setup", "hold"):
                wns = figures.number(figures.value(lines, f"{check}_wns_ps", path=path)[0], path)
                tns = figures.number(figures.value(lines, f"{check}_tns_ps", path=path)[0], path)
                count = int(figures.value(lines, f"{check}_violations", path=path)[0])
                rows.append((mode, corner, check, wns, tns, count))
                verdict.judge(f"{mode} {corner} {check}", wns >= arguments.slack_min,
                              f"worst slack {wns:.1f} ps against at least {arguments.slack_min:.1f} ps,")

    if clocks != {"propagated"}:
        print(f"flat timing: clocks {' and '.join(sorted(clocks))}, so the figures below time no clock tree")
    print(f"{'mode':8} {'corner':6} {'check':6} {'WNS ps':>10} {'TNS ps':>14} {'failing':>8}")
    for mode, corner, check, wns, tns, count in rows:
        print(f"{mode:8} {corner:6} {check:6} {wns:10.1f} {tns:14.1f} {count:8d}")
    verdict.close()


figures.run("flat timing", main)
