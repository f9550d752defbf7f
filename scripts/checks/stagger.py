"""Shift clock stagger verdict"""

import argparse
import itertools
import os

import figures

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--mode", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--groups", nargs="+", required=True)
parser.add_argument("--spacing-min", type=float, required=True)
parser.add_argument("--tap-corner", required=True)
parser.add_argument("--tap-spacing-min", type=float, required=True)
arguments = parser.parse_args()


def main():
    verdict = figures.Verdict("stagger")
    for corner in arguments.corners:
        path = os.path.join(arguments.folder, f"{arguments.mode}_{corner}.figures")
        lines = figures.read(path)
        if figures.value(lines, "clocks", path=path) != ["propagated"]:
            raise figures.Unreadable(f"{path}: timed with ideal clocks")

        # Edge window of each group
        windows = []
        centres = []
        periods = set()
        for group in arguments.groups:
            count, first, last = figures.value(lines, "clock", group, "all", path=path)
            if int(count) == 0:
                raise figures.Unreadable(f"{path}: {group} reaches no register")
            periods.add(figures.number(figures.value(lines, "clock", group, "period_ps", path=path)[0], path))
            windows.append((figures.number(first, path), figures.number(last, path), group, int(count)))
            centres.append((figures.number(first, path) + figures.number(last, path)) / 2)
        if len(periods) != 1:
            raise figures.Unreadable(f"{path}: the groups have periods {sorted(periods)}")
        period = periods.pop()

        # Spacing of the groups in tap order, centre to centre
        if corner == arguments.tap_corner:
            steps = [(centres[index + 1] - centres[index], f"{arguments.groups[index]} to {arguments.groups[index + 1]}")
                     for index in range(len(centres) - 1)]
            for step, pair in steps:
                print(f"stagger: {corner} {pair}: centres {step:.1f} ps apart")
            step, pair = min(steps)
            verdict.judge(f"{corner} group spacing", step >= arguments.tap_spacing_min,
                          f"closest centres {step:.1f} ps apart ({pair}) against at least {arguments.tap_spacing_min:.1f} ps,")

        windows.sort()
        for first, last, group, count in windows:
            print(f"stagger: {corner} {group}: {count} registers, edges {first:.1f} to {last:.1f} ps")

        # Closest pair, the next period's edges included
        gaps = []
        for (first_a, last_a, group_a, _), (first_b, last_b, group_b, _) in itertools.combinations(windows, 2):
            gaps.append((first_b - last_a, f"{group_a} to {group_b}"))
            gaps.append((first_a + period - last_b, f"{group_b} to the next {group_a}"))
        spacing, pair = min(gaps)
        verdict.judge(f"{corner} spacing", spacing >= arguments.spacing_min,
                      f"closest edges {spacing:.1f} ps apart ({pair}) against at least {arguments.spacing_min:.1f} ps,")
    verdict.close()


figures.run("stagger", main)
