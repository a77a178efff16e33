#!/usr/bin/env python3
import argparse
import re
import sys

# Edge and layer of each port group, as flow/pins.tcl places them.
PIN_RULES = [
    (["clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_in[*]", "scan_out[*]", "scan_en", "test_mode"], "bottom", "met2"),
    (["in_valid", "in_data[*]"], "left", "met3"),
    (["trace_valid", "trace_data[*]", "trace_ready"], "right", "met3"),
    (["axi_*"], "top", "met2"),
]
CORNER_PINS = ["clk", "cfg_clk", "rst_n", "cfg_rst_n"]
CORNER_REACH = 40.0            # um from the south-west corner, integration notes
TEST_PINS = ["scan_en", "test_mode"]
TEST_RANGE = (100.0, 400.0)    # um along the south edge for the pin centres, flow/pins.tcl
BLOCKED_LAYERS = ["met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"
EPSILON = 0.0005


def parse_args():
    parser = argparse.ArgumentParser(description="Check the abstract LEF of spe against the routed DEF.")
    parser.add_argument("lef", help="abstract LEF")
    parser.add_argument("def_file", metavar="def", help="routed DEF the abstract was written from")
    parser.add_argument("--config", default="flow/config.tcl", help="flow settings with the met5 grid")
    parser.add_argument("--release", help="release that the LEF must name in its header")
    return parser.parse_args()


def read_config(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for name in ("met5_pitch", "met5_vss_centre", "strap_width"):
        if name not in values:
            sys.exit(f"abstract check: no {name} in {path}")
    return values


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO spe\n(.*?)^END spe", text, re.S | re.M)
    if not macro:
        sys.exit(f"abstract check: no MACRO spe in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_text = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_text)
        use = re.search(r"USE (\w+)", pin_text)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": layer_rects(pin_text),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    obstructions = {}
    for layer, rect in layer_rects(obstruction.group(1) if obstruction else ""):
        obstructions.setdefault(layer, []).append(rect)
    header = text.split("VERSION", 1)[0]
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, header


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(word) for word in words[1:5])))
    return shapes


def read_def(path):
    die = None
    units = 1000.0
    pins = {}
    straps = {}
    section = None
    current = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "SPECIALNETS":
                    break
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "direction": None, "use": None, "shapes": []}
                    pins[words[1]] = current
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    current["shapes"].append([words[words.index("LAYER") + 1], def_points(line, units)])
                if "PLACED" in words or "FIXED" in words:
                    numbers = def_points(line, units)
                    orientation = line.rstrip(" ;\n").split()[-1]
                    if orientation != "N":
                        sys.exit(f"abstract check: pin {current['name']} has orientation {orientation}")
                    x, y = numbers[:2]
                    for shape in current["shapes"]:
                        if len(shape[1]) == 4:
                            left, bottom, right, top = shape[1]
                            shape[1] = (x + left, y + bottom, x + right, y + top)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"\b" + STRAP_LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps.setdefault(net, []).append(
                        tuple(float(value) / units for value in (width, x1, y1, x2, y2)))
    if die is None:
        sys.exit(f"abstract check: no DIEAREA in {path}")
    return die, pins, straps


def def_points(line, units):
    return [float(word) / units for point in re.findall(r"\(([^)]*)\)", line) for word in point.split()]


def close(a, b):
    return abs(a - b) < EPSILON


def covered(rects, width, height):
    xs = sorted({0.0, width, *[value for rect in rects for value in (rect[0], rect[2])]})
    ys = sorted({0.0, height, *[value for rect in rects for value in (rect[1], rect[3])]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if right <= 0 or left >= width or top <= 0 or bottom >= height:
                continue
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def rule_for(name):
    for patterns, edge, layer in PIN_RULES:
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns):
            return edge, layer
    return None


def on_edge(rect, edge, width, height):
    left, bottom, right, top = rect
    return {"bottom": close(bottom, 0), "top": close(top, height),
            "left": close(left, 0), "right": close(right, width)}[edge]


def main():
    args = parse_args()
    config = read_config(args.config)
    (width, height), lef_pins, obstructions, header = read_lef(args.lef)
    die, def_pins, def_straps = read_def(args.def_file)
    faults = []

    # OUTLINE AND RELEASE
    if not (close(width, die[0]) and close(height, die[1])):
        faults.append(f"SIZE {width} BY {height} differs from the die {die[0]} by {die[1]}")
    if args.release and f"release {args.release}" not in header:
        faults.append(f"the header does not name release {args.release}")

    # SIGNAL PINS
    signal_names = sorted(name for name, pin in def_pins.items() if pin["use"] != "POWER" and pin["use"] != "GROUND")
    for name in signal_names:
        expected = def_pins[name]
        pin = lef_pins.get(name)
        rule = rule_for(name)
        if pin is None:
            faults.append(f"{name}: no pin in the LEF")
            continue
        if rule is None:
            faults.append(f"{name}: no edge rule for this port")
            continue
        edge, layer = rule
        if pin["direction"] != expected["direction"] or pin["use"] != "SIGNAL":
            faults.append(f"{name}: {pin['direction']} {pin['use']}, the layout has {expected['direction']} SIGNAL")
        if len(pin["shapes"]) != 1:
            faults.append(f"{name}: {len(pin['shapes'])} shapes, expected one")
            continue
        pin_layer, rect = pin["shapes"][0]
        if pin_layer != layer:
            faults.append(f"{name}: on {pin_layer}, flow/pins.tcl puts it on {layer}")
        if not on_edge(rect, edge, width, height):
            faults.append(f"{name}: {rect} is not on the {edge} edge")
        def_layer, def_rect = expected["shapes"][0]
        if def_layer != pin_layer or not all(close(a, b) for a, b in zip(rect, def_rect)):
            faults.append(f"{name}: {pin_layer} {rect} differs from the layout's {def_layer} {tuple(def_rect)}")
        if name in CORNER_PINS and rect[2] > CORNER_REACH:
            faults.append(f"{name}: ends at x {rect[2]}, beyond {CORNER_REACH} um from the south-west corner")
        centre = (rect[0] + rect[2]) / 2
        if name in TEST_PINS and not TEST_RANGE[0] <= centre <= TEST_RANGE[1]:
            faults.append(f"{name}: centre x {centre:.3f} outside {TEST_RANGE[0]} to {TEST_RANGE[1]}")
    extra = sorted(set(lef_pins) - set(def_pins))
    if extra:
        faults.append(f"pins that the layout lacks: {', '.join(extra[:5])}")

    # OBSTRUCTIONS
    for layer in BLOCKED_LAYERS:
        if not covered(obstructions.get(layer, []), width, height):
            faults.append(f"the obstruction on {layer} leaves part of the block open")
    if STRAP_LAYER in obstructions:
        faults.append(f"{STRAP_LAYER} has an obstruction, which closes the room between the straps")

    # MET5 STRAPS
    pitch = config["met5_pitch"]
    offsets = {"VDD": 0.0, "VSS": config["met5_vss_centre"]}
    uses = {"VDD": "POWER", "VSS": "GROUND"}
    for name, offset in offsets.items():
        pin = lef_pins.get(name)
        if pin is None:
            faults.append(f"{name}: no power pin in the LEF")
            continue
        if pin["use"] != uses[name]:
            faults.append(f"{name}: USE {pin['use']}, expected {uses[name]}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [STRAP_LAYER]:
            faults.append(f"{name}: shapes on {', '.join(layers)}, expected {STRAP_LAYER} only")
        centres = []
        for layer, (left, bottom, right, top) in pin["shapes"]:
            if layer != STRAP_LAYER or not (close(left, 0) and close(right, width)):
                continue
            if not close(top - bottom, config["strap_width"]):
                faults.append(f"{name}: strap at y {bottom} is {top - bottom:.3f} um wide")
            centre = (bottom + top) / 2
            steps = (centre - offset) / pitch
            if not close(steps, round(steps)):
                faults.append(f"{name}: strap centre {centre:.3f} is off the {pitch} um grid (offset {offset})")
            centres.append(round(centre, 3))
        layout = sorted(round(y1, 3) for _, x1, y1, x2, y2 in def_straps.get(name, [])
                        if close(y1, y2) and close(min(x1, x2), 0) and close(max(x1, x2), die[0]))
        if not centres:
            faults.append(f"{name}: no strap across the whole block")
        if sorted(centres) != layout:
            missing = sorted(set(layout) - set(centres))
            faults.append(f"{name}: {len(centres)} straps, the layout has {len(layout)} (missing {missing[:5]})")
        gaps = [b - a for a, b in zip(sorted(centres), sorted(centres)[1:]) if not close(b - a, pitch)]
        if gaps:
            faults.append(f"{name}: straps {gaps[0]:.3f} um apart where the grid has {pitch}")
        print(f"abstract check: {name} {len(centres)} straps from y {min(centres, default=0):.1f} to {max(centres, default=0):.1f}")

    print(f"abstract check: {len(signal_names)} signal pins, obstructions on {', '.join(sorted(obstructions))}")
    for fault in faults:
        print(f"abstract check: {fault}")
    if faults:
        print(f"abstract check: {args.lef} FAILED with {len(faults)} faults")
        return 1
    print(f"abstract check: {args.lef} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
