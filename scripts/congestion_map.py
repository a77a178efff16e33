import os
import re
import sys

WIDTH = 900
HEIGHT = 650
MARGIN = 10

MACRO_LEFS = [
    "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]


def macro_sizes():
    sizes = {}
    for relative in MACRO_LEFS:
        text = open(os.path.join(os.environ["PDK_ROOT"], relative)).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    macros.append((x, y, x + width, y + height))
    if units is None or die is None:
        sys.exit(f"congestion map: no units or die area in {path}")
    die = tuple(value / units for value in die)
    return die, macros


def read_report(path):
    tiles = []
    usage = None
    for line in open(path):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            usage = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if usage is None:
                sys.exit(f"congestion map: tile without capacity in {path}")
            tiles.append(tuple(float(value) for value in match.groups()) + usage)
            usage = None
    return tiles


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py FINAL.def CONGESTION.rpt OUT.mvg")
    def_path, report_path, out_path = sys.argv[1:]
    die, macros = read_def(def_path, macro_sizes())
    tiles = read_report(report_path)
    scale = min((WIDTH - 2 * MARGIN) / (die[2] - die[0]), (HEIGHT - 2 * MARGIN) / (die[3] - die[1]))

    def box(lx, ly, ux, uy, least=0.0):
        x0 = MARGIN + (lx - die[0]) * scale
        x1 = MARGIN + (ux - die[0]) * scale
        y0 = HEIGHT - MARGIN - (uy - die[1]) * scale
        y1 = HEIGHT - MARGIN - (ly - die[1]) * scale
        if x1 - x0 < least:
            x1 = x0 + least
        if y1 - y0 < least:
            y1 = y0 + least
        return f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"

    lines = ["stroke-width 1", "stroke black", "fill white", box(*die)]
    lines += ["stroke #606060", "fill #d8d8e8"] + [box(*macro) for macro in macros]
    lines.append("stroke none")
    # Colour runs from orange at a few tracks over to dark red at half the capacity over.
    for lx, ly, ux, uy, capacity, used in sorted(tiles, key=lambda tile: tile[5] - tile[4]):
        share = min(1.0, max(0.0, (used - capacity) / max(1, capacity) / 0.5))
        red = int(255 - 95 * share)
        green = int(160 * (1 - share))
        lines.append(f"fill #{red:02x}{green:02x}00")
        lines.append(box(lx, ly, ux, uy, least=3.0))
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"congestion map: {len(tiles)} tiles, {len(macros)} macros")


if __name__ == "__main__":
    main()
