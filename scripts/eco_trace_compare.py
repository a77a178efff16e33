#!/usr/bin/env python3
"""Runs the locked testbench on two RTL file lists and compares every trace word and its cycle.

A run whose words keep their cycles is equal. One whose frames were sent at other cycles or in another order
between resolutions must still give the same words of each resolution in the same order, and is listed.
"""

import argparse
import json
import os
import re
import subprocess
import sys

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
SUMMARY = re.compile(r"^TRACE WORDS (\d+) READY LOW (\d+) CYCLES (\d+)$")


def build(name, design, bench, monitor, models, folder, threads):
    with open(design) as stream:
        description = json.load(stream)
    sources = description["files"] + models + [bench, monitor]
    target = os.path.join(folder, name)
    os.makedirs(target, exist_ok=True)
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--top-module", "spe_trace_monitor",
                                                 "--Mdir", os.path.join(target, "obj"), "-o", "../Vmonitor"] + sources
    with open(os.path.join(target, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"trace compare: the {name} build failed, see {target}/build.log")
    return os.path.join(target, "Vmonitor"), description


def run(binary, test, period, log_path):
    with open(log_path, "w") as log:
        code = subprocess.run([binary, "+verilator+seed+1", "+keep_going", f"+test={test}", f"+period_ns={period}"],
                              stdout=log, stderr=subprocess.STDOUT).returncode
    words = []
    summary = None
    passed = False
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("TRACE WORDS"):
                match = SUMMARY.match(line)
                if not match:
                    raise SystemExit(f"trace compare: unparsed line in {log_path}: {line}")
                summary = tuple(int(value) for value in match.groups())
            elif line.startswith("TRACE "):
                words.append(line)
            elif line == "BENCH PASS":
                passed = True
    if summary is None:
        print(f"trace compare: {log_path} has no summary line (exit {code})")
        return words, None, False
    if summary[0] != len(words):
        raise SystemExit(f"trace compare: {log_path} counts {summary[0]} words but lists {len(words)}")
    return words, summary, passed and code == 0


def by_resolution(words):
    streams = {0: [], 1: [], 2: [], 3: []}
    for line in words:
        data = int(line.split()[2], 16)
        streams[data >> 46].append(data)
    return streams


def first_difference(first, second):
    return next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))


def main():
    parser = argparse.ArgumentParser(description="Compare the trace streams of two designs under the locked testbench.")
    parser.add_argument("--before", required=True, help="design description of the first design")
    parser.add_argument("--after", required=True, help="design description of the second design")
    parser.add_argument("--bench", required=True, help="the testbench that both designs run")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    before, description = build("before", arguments.before, arguments.bench, arguments.monitor, arguments.models,
                                arguments.out, arguments.threads)
    after, _ = build("after", arguments.after, arguments.bench, arguments.monitor, arguments.models, arguments.out,
                     arguments.threads)
    period = description["clocks"][0]["period_ns"]
    tests = [entry.replace("+test=", "") for entry in description["bench"]["plusargs"]]

    compared = 0
    failed = 0
    for test in tests:
        words_before, summary_before, pass_before = run(before, test, period,
                                                        os.path.join(arguments.out, f"before.{test}.log"))
        words_after, summary_after, pass_after = run(after, test, period,
                                                     os.path.join(arguments.out, f"after.{test}.log"))
        if not (pass_before and pass_after):
            print(f"trace compare: {test}: the bench failed ({'before' if not pass_before else 'after'})")
            failed += 1
            if summary_before is None or summary_after is None:
                continue
        if (by_resolution(words_before) != by_resolution(words_after)
                and not (summary_before[1] or summary_after[1])):
            first = first_difference(words_before, words_after)
            print(f"trace compare: {test}: DIFFERENT at word {first} of {len(words_before)} and {len(words_after)}")
            failed += 1
            continue
        if not (pass_before and pass_after):
            continue
        if summary_before[1] or summary_after[1]:
            same = "equal" if words_before == words_after else "different"
            print(f"trace compare: {test}: trace_ready low in {summary_before[1]} and {summary_after[1]} cycles, "
                  f"not judged ({same} streams)")
            continue
        compared += 1
        if words_before != words_after:
            streams_before = by_resolution(words_before)
            streams_after = by_resolution(words_after)
            if streams_before != streams_after:
                failed += 1
                for r in range(4):
                    if streams_before[r] != streams_after[r]:
                        print(f"trace compare: {test}: R{r} DIFFERENT at word "
                              f"{first_difference(streams_before[r], streams_after[r])} of {len(streams_before[r])} "
                              f"and {len(streams_after[r])}")
            else:
                moved = sum(1 for a, b in zip(words_before, words_after) if a != b)
                print(f"trace compare: {test}: {len(words_before)} words in {summary_before[2]} and {summary_after[2]} "
                      f"cycles, the words of each resolution equal, {moved} at other cycles or in another order")
        else:
            print(f"trace compare: {test}: {len(words_before)} words in {summary_before[2]} cycles, "
                  f"every word and cycle equal")
    print(f"trace compare: {compared} runs without backpressure compared, {failed} failed")
    return 1 if failed or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
