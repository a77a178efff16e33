import json
import sys

# The compare points that differ, from eqcheck's report.json, one a line; the exit code of the run
# must agree with the report. A run that stops at its first differences leaves the other points
# undecided and sets differences_truncated: with --partial its list is taken, and the caller runs the
# check again without those points until it passes.
partial = "--partial" in sys.argv
path, code = [argument for argument in sys.argv[1:] if argument != "--partial"]
code = int(code)
try:
    with open(path) as report_file:
        report = json.load(report_file)
    comparison = report["comparison"]
    differences = comparison["differences"]
    compared = comparison["compare_points_compared"]
    comparable = comparison["compare_points_comparable"]
    truncated = comparison["differences_truncated"]
    found = comparison["differences_found"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"eco-diff: report {path} not understood: {error}")

if compared == 0 or compared != comparable:
    sys.exit(f"eco-diff: {compared} of {comparable} compare points compared")
if found != len(differences) or (truncated and not partial):
    sys.exit(f"eco-diff: {len(differences)} of {found} differences listed{', the rest undecided' if truncated else ''}")
if (code == 0) != (found == 0):
    sys.exit(f"eco-diff: exit {code} with {found} differences")
for difference in differences:
    if difference["golden"] != difference["candidate"]:
        sys.exit(f"eco-diff: points {difference['golden']} and {difference['candidate']} were paired")
    print(difference["candidate"])
print(f"eco-diff: {found} of {compared} compare points differ{', others undecided' if truncated else ''}",
      file=sys.stderr)
