#!/usr/bin/env python3
"""Print the [power] feed points of signoff/azb.toml for the chip's bumps."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--die", type=float, nargs=2, default=[163.296, 125.280])
parser.add_argument("--core", type=float, nargs=2, default=[2.16, 161.136])
parser.add_argument("--strap-pitch", type=float, default=6.0)
parser.add_argument("--strap-width", type=float, default=1.98)
parser.add_argument("--bump-pitch", type=float, default=50.0)
parser.add_argument("--pad", type=float, default=16.0)
parser.add_argument("--point-step", type=float, default=1.8)
parser.add_argument("--first", choices=["VDD", "VSS"], default="VSS", help="net of the westmost M9 strap")
parser.add_argument("--vdd", type=float, nargs=2, default=[55.0, 45.0])
parser.add_argument("--vss", type=float, nargs=2, default=[30.0, 20.0])
args = parser.parse_args()

# M9 strap centres as pdngen lays them: the first net a quarter pitch into
# the core, and the other half a pitch further
core_west, core_east = args.core
second = "VDD" if args.first == "VSS" else "VSS"
first = {args.first: core_west + args.strap_pitch / 4,
         second: core_west + args.strap_pitch * 3 / 4}

# VDD and VSS bumps in a checkerboard, each net on its own square grid,
# given by one bump of each net in die coordinates
bump_origin = {"VDD": args.vdd, "VSS": args.vss}
width, height = args.die
half = args.pad / 2
for net in ("VDD", "VSS"):
    points = []
    y = bump_origin[net][1] % args.bump_pitch
    while y + half <= height:
        x = bump_origin[net][0] % args.bump_pitch
        while x + half <= width:
            if x - half >= 0 and y - half >= 0:
                strap = first[net]
                while strap <= min(x + half, core_east - args.strap_width / 2):
                    if strap >= x - half:
                        steps = int(half / args.point_step)
                        for step in range(-steps, steps + 1):
                            points.append((round(strap, 3), round(y + step * args.point_step, 3)))
                    strap += args.strap_pitch
            x += args.bump_pitch
        y += args.bump_pitch
    rows = [", ".join(f'["M9", {px:.2f}, {py:.2f}]' for px, py in points[i:i + 4]) for i in range(0, len(points), 4)]
    print(f"sources.{net} = [")
    for row in rows:
        print(f"    {row},")
    print("]")
