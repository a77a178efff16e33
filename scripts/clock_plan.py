#!/usr/bin/env python3
"""Stage figures of the clock tree cells, read from the kit's Liberty tables.

Prints, for each cell of the tree, its input capacitance, the largest load that keeps its output
transition within a slew bound at ss, the delay at that load, and the ratio of its output transition
at ss to that at tt, which converts the sign-off's clock-pin slew bound at tt to one at ss.
"""
import argparse
import bisect
import os
import re
import sys

CELLS = {
    "clkinv_16": ("A", "Y"),
    "clkinv_8": ("A", "Y"),
    "clkinv_4": ("A", "Y"),
    "clkbuf_16": ("A", "X"),
    "clkbuf_8": ("A", "X"),
    "clkbuf_4": ("A", "X"),
    "clkbuf_2": ("A", "X"),
    "sdlclkp_4": ("CLK", "GCLK"),
    "sdlclkp_2": ("CLK", "GCLK"),
    "sdlclkp_1": ("CLK", "GCLK"),
}
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def block(text, start):
    """The text of the braced group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def table(group, name):
    match = re.search(r"\b" + name + r"\s*\(\s*\"?[\w]*\"?\s*\)\s*\{", group)
    if not match:
        raise ValueError(f"no table {name}")
    body = block(group, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def lookup(tab, slew, load):
    index_1, index_2, rows = tab

    def position(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    i0, i1, fi = position(index_1, slew)
    j0, j1, fj = position(index_2, load)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
    return low + (high - low) * fi


def read_cell(text, cell):
    match = re.search(r"\bcell\s*\(\s*\"?sky130_fd_sc_hd__" + cell + r"\"?\s*\)\s*\{", text)
    if not match:
        raise ValueError(f"no cell {cell}")
    body = block(text, match.start())
    input_pin, output_pin = CELLS[cell]
    pins = {}
    for pin in (input_pin, output_pin):
        found = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{", body)
        pins[pin] = block(body, found.start())
    capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", pins[input_pin]).group(1))
    timing = pins[output_pin]
    arcs = [m.start() for m in re.finditer(r"\btiming\s*\(\s*\)\s*\{", timing)]
    for start in arcs:
        arc = block(timing, start)
        if re.search(r"related_pin\s*:\s*\"" + input_pin + r"\"", arc):
            return capacitance, {name: table(arc, name) for name in
                                 ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    raise ValueError(f"no arc {input_pin} to {output_pin} in {cell}")


def worst(tables, kind, slew, load):
    if kind == "delay":
        return max(lookup(tables["cell_rise"], slew, load), lookup(tables["cell_fall"], slew, load))
    return max(lookup(tables["rise_transition"], slew, load), lookup(tables["fall_transition"], slew, load))


def largest_load(tables, slew_in, bound):
    low, high = 0.0005, 2.0
    if worst(tables, "slew", slew_in, low) > bound:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        if worst(tables, "slew", slew_in, middle) <= bound:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--slew-in", type=float, default=0.20, help="input transition at ss, ns")
    parser.add_argument("--bound", type=float, default=0.20, help="output transition bound at ss, ns")
    parser.add_argument("--ratio-load", type=float, default=0.06, help="load for the ss to tt ratio, pF")
    args = parser.parse_args()

    libraries = {}
    for corner in CORNERS:
        path = os.path.join(args.lib_dir, f"sky130_fd_sc_hd__{corner}.lib")
        with open(path) as handle:
            libraries[corner] = handle.read()

    print(f"input transition {args.slew_in:.3f} ns at ss (scaled by the ratio at tt and ff), "
          f"output bound {args.bound:.3f} ns at ss")
    print(f"{'cell':10s} {'cin pF':>7s} {'load pF':>8s} {'delay ss':>9s} {'delay tt':>9s} {'delay ff':>9s} "
          f"{'slew tt/ss':>10s} {'slew ff/ss':>10s}")
    for cell in CELLS:
        data = {corner: read_cell(libraries[corner], cell) for corner in CORNERS}
        capacitance, slow = data["ss_100C_1v60"]
        load = largest_load(slow, args.slew_in, args.bound)
        ss_slew = worst(slow, "slew", args.slew_in, args.ratio_load)
        ratios = {}
        for corner in CORNERS:
            # A stage at tt or ff is driven by a faster edge too, so the ratio is taken where the
            # input transition scales by the same ratio as the output.
            ratio = 1.0
            for _ in range(20):
                ratio = worst(data[corner][1], "slew", args.slew_in * ratio, args.ratio_load) / ss_slew
            ratios[corner] = ratio
        delays = {corner: worst(data[corner][1], "delay", args.slew_in * ratios[corner], load)
                  for corner in CORNERS}
        print(f"{cell:10s} {capacitance:7.4f} {load:8.4f} {delays['ss_100C_1v60']:9.3f} "
              f"{delays['tt_025C_1v80']:9.3f} {delays['ff_n40C_1v95']:9.3f} "
              f"{ratios['tt_025C_1v80']:10.3f} {ratios['ff_n40C_1v95']:10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
