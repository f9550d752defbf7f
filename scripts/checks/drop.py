"""Static drop of both levels"""

import argparse
import json
import os
import re

import figures

parser = argparse.ArgumentParser()
parser.add_argument("--run", action="append", nargs=3, metavar=("LEVEL", "MODE", "FOLDER"), required=True,
                    help="sign-off output folder of one level in one power mode")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--rails", nargs="+", required=True)
parser.add_argument("--scale", type=float, required=True, help="power over the power the drop was run at")
parser.add_argument("--drop-max", type=float, required=True, help="percent of the supply at the scaled power")
arguments = parser.parse_args()

LINE = re.compile(r"^(\w[\w ]*?)\s*:\s*(\S.*?)\s*$")
NUMBER = re.compile(r"^(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*(\S*)$")
RULE = "#" * 10


def run_name(folder):
    """Name of the sign-off run in a folder, which must have judged the drop"""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise figures.Unreadable(f"{path}: {error.strerror}")
    except ValueError as error:
        raise figures.Unreadable(f"{path}: {error}")
    if "ir" not in report.get("checks", {}):
        raise figures.Unreadable(f"{path}: the run has no ir check")
    return report.get("name", "?")


def read_drop(folder, rail):
    """Worst drop on one rail from the drop report, in percent of the supply and in mV"""
    path = os.path.join(folder, "ir", f"{rail}.log")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise figures.Unreadable(f"{path}: {error.strerror}")

    # Take the fields of the one IR report block
    starts = [index for index, line in enumerate(lines) if line.startswith(RULE) and "IR report" in line]
    if len(starts) != 1:
        raise figures.Unreadable(f"{path}: {len(starts)} IR report blocks, one wanted")
    fields = {}
    for number, line in enumerate(lines[starts[0] + 1:], starts[0] + 2):
        if line.startswith(RULE):
            break
        match = LINE.match(line)
        if not match:
            raise figures.Unreadable(f"{path}, line {number}: cannot read '{line}'")
        fields[match.group(1)] = match.group(2)
    else:
        raise figures.Unreadable(f"{path}: the IR report block has no end")

    # Check the rail and read the figures
    if fields.get("Net") != rail:
        raise figures.Unreadable(f"{path}: the report is of net {fields.get('Net')}, not {rail}")
    values = {}
    for key, unit in (("Worstcase IR drop", "V"), ("Percentage drop", "%")):
        if key not in fields:
            raise figures.Unreadable(f"{path}: no '{key}' line")
        match = NUMBER.match(fields[key])
        if not match or match.group(2) != unit:
            raise figures.Unreadable(f"{path}: '{key}' reads '{fields[key]}', not a number in {unit}")
        values[key] = float(match.group(1))
    return values["Percentage drop"], 1000 * values["Worstcase IR drop"]


def main():
    verdict = figures.Verdict("drop")
    folders = {(level, mode): folder for level, mode, folder in arguments.run}
    for level in arguments.levels:
        for mode in arguments.modes:
            if (level, mode) not in folders:
                raise figures.Unreadable(f"no sign-off run given for {level} in {mode}")

    # Read every level's drop, then add the levels on each rail
    drops = {}
    for (level, mode), folder in sorted(folders.items()):
        name = run_name(folder)
        for rail in arguments.rails:
            percent, millivolts = read_drop(folder, rail)
            drops[level, mode, rail] = percent
            print(f"drop: {level} {mode} {rail}: {percent:.2f}% ({millivolts:.2f} mV), run {name} in {folder}")
    for mode in arguments.modes:
        for rail in arguments.rails:
            total = sum(drops[level, mode, rail] for level in arguments.levels)
            scaled = arguments.scale * total
            verdict.judge(f"{mode} {rail}", scaled <= arguments.drop_max,
                          f"{' + '.join(f'{drops[level, mode, rail]:.2f}' for level in arguments.levels)} = {total:.2f}%,"
                          f" x {arguments.scale:g} = {scaled:.2f}% against at most {arguments.drop_max:.1f}%,")
    verdict.close()


figures.run("drop", main)
