#!/usr/bin/env python3
"""Bump feed points"""

import argparse
import math
import sys

NETS = ("VDD", "VSS")


class BadInput(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Write power.sources for the top's bumps from its routed DEF.")
    parser.add_argument("def_file", help="routed DEF with the supply straps in SPECIALNETS")
    parser.add_argument("-o", "--output", help="TOML file to write (default: standard output)")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--origin", default="17,21", help="centre of bump (0, 0) in um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0, help="side of the square pad in um")
    parser.add_argument("--step", type=float, default=2.0, help="largest spacing of points along a strap in um")
    return parser.parse_args()


class Tokens:
    def __init__(self, lines):
        self.items = " ".join(lines).replace(";", " ; ").split()
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise BadInput("SPECIALNETS ends early")
        return self.items[self.index]

    def take(self, count=1):
        if self.index + count > len(self.items):
            raise BadInput("SPECIALNETS ends early")
        self.index += count
        return self.items[self.index - 1] if count == 1 else self.items[self.index - count:self.index]


def read_def(path, layer):
    units = None
    die = None
    lines = []

    # Find the header and cut out the supply nets
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA" and len(words) >= 9:
                die = [float(words[k]) for k in (2, 3, 6, 7)]
            elif words[0] == "SPECIALNETS":
                lines.append(line)
                break
        for line in handle:
            if line.split()[:2] == ["END", "SPECIALNETS"]:
                lines.append(line)
                break
            lines.append(line)
    if units is None or die is None:
        raise BadInput("no UNITS or DIEAREA ahead of SPECIALNETS")
    if not lines:
        raise BadInput("no SPECIALNETS section")

    # Collect the wires of each supply net on the strap layer
    stream = Tokens(lines)
    wires = {net: [] for net in NETS}
    net = None
    stream.take(3)
    while True:
        token = stream.take()
        if token == "END":
            break
        if token == "-":
            net = stream.take()
        elif token in ("ROUTED", "FIXED", "COVER", "NEW"):
            wire_layer = stream.take()
            segments = read_path(stream)
            if net in wires and wire_layer == layer:
                wires[net].extend(segments)
        elif token == "RECT":
            rect_layer = stream.take()
            box = [read_point(stream, None) for _ in range(2)]
            if net in wires and rect_layer == layer:
                wires[net].append(rect_to_wire(box))

    scale = 1.0 / units
    die = [value * scale for value in die]
    for net in NETS:
        wires[net] = [tuple(value * scale for value in wire) for wire in wires[net]]
    return die, wires


def read_point(stream, previous):
    if stream.take() != "(":
        raise BadInput(f"expected a point, found {stream.items[stream.index - 1]}")
    x, y = stream.take(2)
    if stream.peek() != ")":
        stream.take()
    stream.take()
    if x == "*" or y == "*":
        if previous is None:
            raise BadInput("a path starts with '*'")
        return (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
    return (float(x), float(y))


def rect_to_wire(box):
    (x0, y0), (x1, y1) = box
    if abs(x1 - x0) < abs(y1 - y0):
        return ((x0 + x1) / 2, min(y0, y1), (x0 + x1) / 2, max(y0, y1), abs(x1 - x0))
    return (min(x0, x1), (y0 + y1) / 2, max(x0, x1), (y0 + y1) / 2, abs(y1 - y0))


def read_path(stream):
    width = float(stream.take())
    while stream.peek() == "+" and stream.items[stream.index + 1] in ("SHAPE", "STYLE", "MASK"):
        stream.take(3)

    # Read points, skipping vias and their arrays
    points = []
    while True:
        token = stream.peek()
        if token == "(":
            points.append(read_point(stream, points[-1] if points else None))
        elif token == "MASK":
            stream.take(2)
        elif token == "DO":
            stream.take(7)
        elif token in (";", "NEW", "+", "-"):
            break
        else:
            stream.take()

    return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width)
            for (x0, y0), (x1, y1) in zip(points, points[1:])]


def bump_array(die, origin, pitch, pad):
    x0, y0 = origin
    half = pad / 2
    bumps = []
    j = 0
    while y0 + pitch * j + half <= die[3]:
        i = 0
        while x0 + pitch * i + half <= die[2]:
            x, y = x0 + pitch * i, y0 + pitch * j
            if x - half >= die[0] and y - half >= die[1]:
                bumps.append((i, j, x, y, "VDD" if (i + j) % 2 == 0 else "VSS"))
            i += 1
        j += 1
    return bumps


def spaced(low, high, step):
    count = max(1, math.ceil((high - low) / step - 1e-9))
    return [low + (high - low) * k / count for k in range(count + 1)]


def feed_points(bump, wires, pad, step):
    i, j, x, y, net = bump
    half = pad / 2
    left, right, bottom, top = x - half, x + half, y - half, y + half
    points = []
    straps = []

    # Take a strap only if its centre line crosses the pad
    # A strap that the pad merely grazes is left out, so that every point lies on the pad and on the strap.
    for x0, y0, x1, y1, width in wires[net]:
        vertical = x0 == x1
        if vertical and left <= x0 <= right and y0 < top and y1 > bottom:
            low, high = max(y0, bottom), min(y1, top)
            straps.append(f"x = {prose(x0)}")
            points.extend((x0, along) for along in spaced(low, high, step))
        elif not vertical and bottom <= y0 <= top and x0 < right and x1 > left:
            low, high = max(x0, left), min(x1, right)
            straps.append(f"y = {prose(y0)}")
            points.extend((along, y0) for along in spaced(low, high, step))
    return sorted(set(straps)), sorted(set(points))


def number(value):
    return f"{value:.1f}" if value == int(value) else f"{value:.3f}".rstrip("0")


def prose(value):
    return f"{value:g}"


def write_toml(handle, args, results):
    command = f"python3 scripts/bump_sources.py {args.def_file}"
    if args.output:
        command += f" -o {args.output}"
    handle.write("# Garmisch-WBM bump feed points\n")
    handle.write("# Generated by scripts/bump_sources.py from the routed top's DEF, not to be edited by hand.\n")
    handle.write("# Rerun it after any change to the M9 straps or the bump plan:\n")
    handle.write(f"#   {command}\n")
    handle.write(f"# Bumps at {prose(args.pitch)} um pitch from ({args.origin.replace(',', ', ')}) um, VDD where i + j is even, each fed\n")
    handle.write(f"# on the centre line of every {args.layer} strap of its net under its {prose(args.pad)} um pad, at most {prose(args.step)} um apart.\n")
    handle.write("\n[power]\n")
    for net in NETS:
        handle.write(f"sources.{net} = [\n")
        for (i, j, x, y, bump_net), (straps, points) in results:
            if bump_net != net:
                continue
            handle.write(f"  # bump {i},{j} at ({prose(x)}, {prose(y)}), strap at {', '.join(straps)}\n")
            handle.write("  " + ", ".join(f'["{args.layer}", {number(px)}, {number(py)}]' for px, py in points) + ",\n")
        handle.write("]\n")


def main():
    args = arguments()
    try:
        origin = tuple(float(value) for value in args.origin.split(","))
    except ValueError:
        origin = ()
    if len(origin) != 2:
        print(f"bump_sources: --origin wants X,Y in um, not {args.origin}", file=sys.stderr)
        return 2

    # Read the supply straps
    try:
        die, wires = read_def(args.def_file, args.layer)
    except (OSError, BadInput, ValueError, IndexError) as error:
        print(f"bump_sources: cannot read {args.def_file}: {error}", file=sys.stderr)
        return 1
    for net in NETS:
        print(f"bump_sources: {net} has {len(wires[net])} {args.layer} wire segments", file=sys.stderr)
        if not wires[net]:
            print(f"bump_sources: {args.def_file} has no {args.layer} wire on {net} in SPECIALNETS", file=sys.stderr)
            return 1

    # Place the bumps and find the straps under each pad
    bumps = bump_array(die, origin, args.pitch, args.pad)
    if not bumps:
        print(f"bump_sources: no bump pad fits the die {die}", file=sys.stderr)
        return 1
    results = [(bump, feed_points(bump, wires, args.pad, args.step)) for bump in bumps]
    bare = [bump for bump, (straps, points) in results if not points]
    for i, j, x, y, net in bare:
        print(f"bump_sources: bump {i},{j} ({net}) at ({prose(x)}, {prose(y)}) has no {args.layer} strap of its net under its pad",
              file=sys.stderr)
    if bare:
        return 1

    # Write the source lists
    for net in NETS:
        mine = [points for (bump, (straps, points)) in results if bump[4] == net]
        strap_counts = sorted({len(straps) for (bump, (straps, points)) in results if bump[4] == net})
        straps = str(strap_counts[0])
        if strap_counts[-1] != strap_counts[0]:
            straps += f" to {strap_counts[-1]}"
        print(f"bump_sources: {net}: {len(mine)} bumps, {sum(len(points) for points in mine)} points, "
              f"{straps} strap{'' if straps == '1' else 's'} under each pad", file=sys.stderr)
    if args.output:
        with open(args.output, "w") as handle:
            write_toml(handle, args, results)
        print(f"bump_sources: wrote {args.output}", file=sys.stderr)
    else:
        write_toml(sys.stdout, args, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
