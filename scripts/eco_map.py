#!/usr/bin/env python3
"""Marks the cells that an ECO added on a picture of its layout, against the layout it started from."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    cells = {}
    die = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None or not cells:
        sys.exit(f"eco map: no die area or no placed components in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw the cells that an ECO added over its layout picture.")
    parser.add_argument("start", help="DEF of the layout before the ECO")
    parser.add_argument("final", help="DEF of the layout after it")
    parser.add_argument("width", type=int, help="width of the picture in pixels")
    parser.add_argument("height", type=int, help="height of the picture in pixels")
    parser.add_argument("resolution", type=float, help="um a pixel of the picture")
    parser.add_argument("mvg", help="drawing commands to write")
    arguments = parser.parse_args()

    _, start = read_def(arguments.start)
    die, final = read_def(arguments.final)
    added = [(name, cell) for name, cell in final.items()
             if name not in start and not re.search(r"__(fill|tap|decap)", cell[0])]
    if not added:
        sys.exit("eco map: the final layout adds no cell")

    # The layout picture shows the die centred, north up, with a margin round it; DEF units are nm.
    scale = 1.0 / (1000.0 * arguments.resolution)
    offset_x = (arguments.width - (die[2] - die[0]) * scale) / 2
    offset_y = (arguments.height - (die[3] - die[1]) * scale) / 2
    if offset_x < 0 or offset_y < 0:
        sys.exit("eco map: the picture is smaller than the die at this resolution")
    with open(arguments.mvg, "w") as stream:
        stream.write("fill none stroke red stroke-width 2\n")
        for name, (master, x, y) in added:
            px = offset_x + (x - die[0]) * scale
            py = arguments.height - offset_y - (y - die[1]) * scale
            stream.write(f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}\n")
    print(f"eco map: {len(added)} added cells marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
