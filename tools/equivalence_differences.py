#!/usr/bin/env python3
"""Registers and outputs that differ, from the equivalence checker's report."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a run with registers paired")
parser.add_argument("--output", required=True, help="list of differing registers, one RTL name a line")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)

# Only a complete list of differences is an answer
comparison = report.get("comparison", {})
if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
    sys.exit(f"equivalence_differences: verdict {report.get('verdict')}, where NOT-EQUIVALENT was expected")
if comparison.get("differences_truncated") or not comparison.get("differences"):
    sys.exit("equivalence_differences: the list of differences is empty or cut short")
if comparison.get("differences_found") != len(comparison["differences"]):
    sys.exit("equivalence_differences: the report lists fewer differences than it found")

# Sort each point into a register's next state or an output
registers = []
outputs = []
for difference in comparison["differences"]:
    golden = difference.get("golden")
    candidate = difference.get("candidate")
    if golden != candidate:
        sys.exit(f"equivalence_differences: {golden} is paired with {candidate}")
    match = re.fullmatch(r"(.*)\$_[A-Z0-9_]+_:data", golden)
    if match:
        registers.append(match.group(1))
    elif golden.endswith(":data") or ":" in golden:
        sys.exit(f"equivalence_differences: point {golden} not understood")
    else:
        outputs.append(golden)

print(f"equivalence_differences: {report['comparison']['compare_points_compared']} points compared, "
      f"{len(registers)} registers and {len(outputs)} outputs differ")
for name in registers:
    print(f"- register {name}")
for name in outputs:
    print(f"- output {name}")
with open(args.output, "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(registers)))
with open(args.output + ".outputs", "w") as handle:
    handle.write("".join(name + "\n" for name in sorted(outputs)))
