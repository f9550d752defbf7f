"""Clock insertion and skew verdict"""

import argparse
import os

import figures

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--insertion-corner", required=True)
parser.add_argument("--core-clock", required=True)
parser.add_argument("--core-insertion-max", type=float, required=True)
parser.add_argument("--skew-max", type=float, required=True)
parser.add_argument("--axi-clock", required=True)
parser.add_argument("--axi-insertion-max", type=float, required=True)
arguments = parser.parse_args()


def arrivals(lines, clock, level, path):
    count, first, last = figures.value(lines, "clock", clock, level, path=path)
    return int(count), figures.number(first, path), figures.number(last, path)


def main():
    verdict = figures.Verdict("clocks")
    for corner in arguments.corners:
        path = os.path.join(arguments.folder, f"{arguments.mode}_{corner}.figures")
        lines = figures.read(path)
        if figures.value(lines, "clocks", path=path) != ["propagated"]:
            raise figures.Unreadable(f"{path}: timed with ideal clocks")

        clocked, _, unclocked = figures.value(lines, "registers", "clocked", path=path)
        print(f"clocks: {corner}: {clocked} register clock pins reached by a clock, {unclocked} by none")

        # Core clock over the registers of both levels
        count, first, last = arrivals(lines, arguments.core_clock, "all", path)
        top = arrivals(lines, arguments.core_clock, "top", path)
        bank = arrivals(lines, arguments.core_clock, "bank", path)
        print(f"clocks: {corner} {arguments.core_clock}: {top[0]} top registers {top[1]:.1f} to {top[2]:.1f} ps, "
              f"{bank[0]} bank registers {bank[1]:.1f} to {bank[2]:.1f} ps")
        earliest = figures.value(lines, "clock", arguments.core_clock, "earliest", path=path)[0]
        latest = figures.value(lines, "clock", arguments.core_clock, "latest", path=path)[0]
        drivers = int(figures.number(figures.value(lines, "clock", arguments.core_clock, "drivers", path=path)[0], path))
        print(f"clocks: {corner} {arguments.core_clock}: earliest at {earliest}, latest at {latest}, "
              f"{drivers} of the registers drive a clock")
        verdict.judge(f"{corner} {arguments.core_clock} skew", count > 0 and last - first <= arguments.skew_max,
                      f"{last - first:.1f} ps over {count} registers of both levels against at most {arguments.skew_max:.1f} ps,")

        # AXI4-Lite clock
        axi = arrivals(lines, arguments.axi_clock, "all", path)
        verdict.judge(f"{corner} {arguments.axi_clock} skew", axi[0] > 0 and axi[2] - axi[1] <= arguments.skew_max,
                      f"{axi[2] - axi[1]:.1f} ps over {axi[0]} registers against at most {arguments.skew_max:.1f} ps,")
        print(f"clocks: {corner}: {arguments.axi_clock} registers {axi[1]:.1f} to {axi[2]:.1f} ps, "
              f"{arguments.core_clock} registers {first:.1f} to {last:.1f} ps")
        if corner == arguments.insertion_corner:
            verdict.judge(f"{corner} {arguments.core_clock} insertion", count > 0 and last <= arguments.core_insertion_max,
                          f"latest {last:.1f} ps against at most {arguments.core_insertion_max:.1f} ps,")
            verdict.judge(f"{corner} {arguments.axi_clock} insertion", axi[0] > 0 and axi[2] <= arguments.axi_insertion_max,
                          f"latest {axi[2]:.1f} ps over {axi[0]} registers against at most {arguments.axi_insertion_max:.1f} ps,")
    verdict.close()


figures.run("clocks", main)
