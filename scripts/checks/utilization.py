"""Utilization verdict"""

import argparse

import figures

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "FIGURES"), required=True)
parser.add_argument("--judged", required=True, help="level held to the target")
parser.add_argument("--target", type=float, required=True, help="percent")
parser.add_argument("--band", type=float, required=True, help="percentage points either side")
arguments = parser.parse_args()


def main():
    verdict = figures.Verdict("utilization")
    print(f"{'level':14} {'cells':>8} {'cell um2':>11} {'macros':>7} {'macro um2':>11} {'core um2':>11} {'util':>8}")
    for name, path in arguments.level:
        lines = figures.read(path)
        if figures.value(lines, "design", path=path) != [name]:
            raise figures.Unreadable(f"{path}: not a layout of {name}")
        cells, cell_area = figures.value(lines, "cells", path=path)
        macros, macro_area = figures.value(lines, "macros", path=path)
        core = figures.number(figures.value(lines, "core_um2", path=path)[0], path)
        utilization = figures.number(figures.value(lines, "utilization_pct", path=path)[0], path)
        print(f"{name:14} {int(cells):8d} {float(cell_area):11.1f} {int(macros):7d} {float(macro_area):11.1f} {core:11.1f} {utilization:7.2f}%")
        if name == arguments.judged:
            verdict.judge(name, abs(utilization - arguments.target) <= arguments.band,
                          f"{utilization:.2f}% against {arguments.target:.1f} +- {arguments.band:.1f}%,")
    if arguments.judged not in [name for name, _ in arguments.level]:
        raise figures.Unreadable(f"no figures for {arguments.judged}")
    verdict.close()


figures.run("utilization", main)
