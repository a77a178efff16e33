#!/usr/bin/env python3
"""Runs the testbench's measuring run over engine settings and counts the settings that drop frames.

The grid is every combination of sizes and bins per point at 50% overlap and the reset phases. With
--random, further settings are drawn with any overlap and random R1 and R2 phases. Every run must end in
BENCH PASS with one REALTIME line; a run that does not is an error, and the script exits 1.
"""

import argparse
import concurrent.futures
import itertools
import random
import subprocess
import sys

RESET_PHASES = (0, 176, 688)
SIZES = (64, 128, 256, 512)
BINS = (1, 2, 4)


def config(size, overlap, bins):
    return (1 << 16) | SIZES.index(size) | (overlap << 4) | (BINS.index(bins) << 8)


def grid():
    for sizes in itertools.product(SIZES, repeat=3):
        for bins in itertools.product(BINS, repeat=3):
            yield tuple(config(sizes[r], 4, bins[r]) for r in range(3)), RESET_PHASES


def drawn(count, seed):
    generator = random.Random(seed)
    for _ in range(count):
        configs = tuple(config(generator.choice(SIZES), generator.randrange(5), generator.choice(BINS))
                        for _ in range(3))
        yield configs, (0, generator.randrange(1024), generator.randrange(1024))


def run(bench, period, setting):
    configs, phases = setting
    arguments = [bench, "+test=realtime", f"+period_ns={period}"]
    arguments += [f"+config{r}={configs[r]:08x}" for r in range(3)]
    arguments += [f"+phase{r}={phases[r]}" for r in range(3)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    found = [line.split() for line in lines if line.startswith("REALTIME ")]
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any(l.startswith("BENCH FAIL") for l in lines)
    if not passed or len(found) != 1 or len(found[0]) != 11 or found[0][7] != "overflow":
        failure = next((l for l in lines if l.startswith("BENCH FAIL")), f"exit {result.returncode}, no REALTIME line")
        return setting, None, failure
    return setting, found[0][8], None


def describe(setting):
    configs, phases = setting
    parts = []
    for r in range(3):
        code = configs[r]
        overlap = min((code >> 4) & 7, 4) * 12.5
        parts.append(f"R{r} {SIZES[code & 3]} points, {overlap:g}% overlap, {BINS[(code >> 8) & 3]} bins, phase {phases[r]}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the Verilator build of the patched testbench")
    parser.add_argument("--period", default="13.333")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--random", type=int, default=0, help="settings drawn besides the grid")
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = list(grid()) + list(drawn(args.random, args.seed))
    dropping = {0: [], 1: [], 2: []}
    clean = 0
    errors = []
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        for setting, flags, failure in pool.map(lambda s: run(args.bench, args.period, s), settings):
            if failure is not None:
                errors.append((setting, failure))
                continue
            if flags == "000":
                clean += 1
            for r in range(3):
                if flags[2 - r] == "1":
                    dropping[r].append(setting)

    grid_count = len(settings) - args.random
    with open(args.out, "w") as stream:
        stream.write(f"settings: {len(settings)} ({grid_count} at 50% overlap and the reset phases, "
                     f"{args.random} drawn with seed {args.seed})\n")
        stream.write(f"without a drop: {clean}\n")
        for r in range(3):
            stream.write(f"dropping R{r}: {len(dropping[r])}\n")
            for setting in dropping[r]:
                stream.write(f"  {describe(setting)}\n")
        stream.write(f"runs that failed: {len(errors)}\n")
        for setting, failure in errors:
            stream.write(f"  {describe(setting)}: {failure}\n")
    print(open(args.out).read(), end="")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
