#!/usr/bin/env python3
"""Hold the list of differing next-state bits to the plan's."""

import argparse
import re
import sys


def expand(names):
    # Expand NAME[HIGH:LOW] into its bits
    bits = set()
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            for index in range(min(first, last), max(first, last) + 1):
                bits.add(f"{base}[{index}]")
        else:
            bits.add(name)
    return bits


parser = argparse.ArgumentParser()
parser.add_argument("registers_file", help="differing registers, one a line")
parser.add_argument("--registers", nargs="*", default=[], help="registers that must differ, and no others")
parser.add_argument("--outputs", nargs="*", default=[], help="outputs that may differ")
args = parser.parse_args()

with open(args.registers_file) as handle:
    registers = {line.strip() for line in handle if line.strip()}
with open(args.registers_file + ".outputs") as handle:
    outputs = {line.strip() for line in handle if line.strip()}

expected = expand(args.registers)
allowed = expand(args.outputs)
failures = []
if registers != expected:
    failures.append(f"registers differ: {sorted(registers)}, expected {sorted(expected)}")
if not outputs <= allowed:
    failures.append(f"outputs that must not differ: {sorted(outputs - allowed)}")
for failure in failures:
    print(f"check_differences: FAIL {failure}")
if failures:
    sys.exit(1)
print(f"check_differences: PASS, registers as planned: {', '.join(sorted(registers)) or 'none'}; "
      f"{len(outputs)} scan outputs")
