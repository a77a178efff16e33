import re
import sys

from congestion_map import HEIGHT, MARGIN, WIDTH, macro_sizes, read_def

# Colours by stage: trunk, root quarters and gates, then the levels below.
COLOURS = {"trunk": "#c00000", "head": "#8000a0", "feed": "#e07000", "centre": "#208020", "quarter": "#2050c0"}


def clock_cells(path):
    cells = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match and (match.group(1).startswith("clock_") or "__sdlclkp_" in match.group(2)):
                cells[match.group(1)] = (float(match.group(3)) / units, float(match.group(4)) / units)
    return cells


def clock_nets(path, cells):
    edges = []
    in_nets = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+)", text)
            name = match.group(1) if match else ""
            if re.match(r"clock_(trunk|tree)_|.*u_clock_gate\.u_cell", name) or name in ("clk", "cfg_clk"):
                pins = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]) if pin[0] in cells]
                drivers = [pin[0] for pin in pins if pin[1] in ("X", "Y", "GCLK")]
                for driver in drivers:
                    for load, pin in pins:
                        if load != driver and pin in ("A", "CLK"):
                            edges.append((driver, load))
            text = ""
    return edges


def leaf_gate(name):
    return not name.startswith("clock_") and "u_clock_gate" not in name


def stage(name):
    if name.startswith("clock_trunk_"):
        return "trunk"
    if "u_clock_gate" in name or "_head" in name or "_feed_0" in name:
        return "head"
    match = re.match(r"clock_tree_.*_(feed_[12]|centre|quarter)", name)
    if match:
        return "feed" if match.group(1).startswith("feed") else match.group(1)
    return None


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_map.py FINAL.def OUT.mvg")
    def_path, out_path = sys.argv[1:]
    die, macros = read_def(def_path, macro_sizes())
    cells = clock_cells(def_path)
    edges = clock_nets(def_path, cells)
    if not edges:
        sys.exit(f"clock map: no clock tree nets in {def_path}")
    scale = min((WIDTH - 2 * MARGIN) / (die[2] - die[0]), (HEIGHT - 2 * MARGIN) / (die[3] - die[1]))

    def point(x, y):
        return MARGIN + (x - die[0]) * scale, HEIGHT - MARGIN - (y - die[1]) * scale

    def box(lx, ly, ux, uy):
        x0, y1 = point(lx, ly)
        x1, y0 = point(ux, uy)
        return f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"

    lines = ["stroke-width 1", "stroke black", "fill white", box(*die)]
    lines += ["stroke #a0a0a0", "fill #e8e8f0"] + [box(*macro) for macro in macros]
    lines += ["stroke none", "fill #b0b0b0"]
    for name, (x, y) in cells.items():
        if name.startswith("clock_leaf_"):
            px, py = point(x, y)
            lines.append(f"circle {px:.1f},{py:.1f} {px + 1.2:.1f},{py:.1f}")
    # leaf gates of synthesis
    lines += ["fill #e0a060"]
    for name, (x, y) in cells.items():
        if leaf_gate(name):
            px, py = point(x, y)
            lines.append(f"circle {px:.1f},{py:.1f} {px + 1.2:.1f},{py:.1f}")
    lines.append("fill none")
    drawn = 0
    for driver, load in sorted(edges, key=lambda edge: str(stage(edge[0]))):
        level = stage(driver)
        if level is None or load.startswith("clock_leaf_") or load.startswith("clock_pad") or leaf_gate(load):
            continue
        x0, y0 = point(*cells[driver])
        x1, y1 = point(*cells[load])
        width = 2.5 if level == "trunk" else 1.5 if level in ("head", "feed") else 1
        lines += [f"stroke {COLOURS[level]}", f"stroke-width {width}", f"polyline {x0:.1f},{y0:.1f} {x1:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
        drawn += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"clock map: {drawn} stages drawn, {len(cells)} clock cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
