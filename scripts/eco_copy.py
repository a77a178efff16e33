#!/usr/bin/env python3
"""Makes the patched copy of an ECO: RTL, testbench, cases and models with the ECO's patches applied."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

SOURCES = ("rtl", "tb", "tests", "model", "design.json")


def relocate(design, prefix):
    design["files"] = [os.path.join(prefix, name) for name in design["files"]]
    design["inc"] = [os.path.join(prefix, name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(prefix, name) for name in bench["files"]]
    bench["inc"] = [os.path.join(prefix, name) for name in bench["inc"]]
    bench["data"] = [os.path.join(prefix, name) for name in bench["data"]]
    design["model"] = os.path.join(prefix, design["model"])
    return design


def main():
    parser = argparse.ArgumentParser(description="Write the patched copy of an ECO.")
    parser.add_argument("eco", help="folder of the ECO's patches, such as eco/admission")
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    arguments = parser.parse_args()

    patches = sorted(glob.glob(os.path.join(arguments.eco, "*.patch")))
    if not patches:
        print(f"eco copy: no patches in {arguments.eco}")
        return 1

    shutil.rmtree(arguments.copy, ignore_errors=True)
    os.makedirs(arguments.copy)
    for name in SOURCES:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(arguments.copy, name))
        else:
            shutil.copy2(name, os.path.join(arguments.copy, name))

    for patch in patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--reject-file=-",
                                     "-d", arguments.copy], stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"eco copy: {patch} does not apply")
            return 1
        print(f"eco copy: applied {patch}")

    # Runs and the sign-off start from the project's root, so the copy's own paths carry its folder.
    path = os.path.join(arguments.copy, "design.json")
    with open(path) as stream:
        design = json.load(stream)
    with open(path, "w") as stream:
        json.dump(relocate(design, arguments.copy), stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
