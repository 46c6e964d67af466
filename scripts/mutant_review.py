#!/usr/bin/env python3
"""Summary of the review draws of the mutants.

    scripts/mutant_review.py OUT_DIR NAME [NAME ...]

Reads OUT_DIR/NAME_SEED/report.json and mutants/mutants.csv of every draw
that OUT_DIR/draws.txt lists for the names given, and prints for each draw
the sign-off's result of each mutant draw (all modules, control logic) and
every survivor, then each distinct change with the draws that left it.
Writes OUT_DIR/survivors.csv.

Exits 1 when a draw has no report or mutant table, when its mutants check
did not pass, or when a row of the table carries a draw or verdict that
this script does not know.
"""

import csv
import json
import re
import sys
from pathlib import Path

DRAWS = ("all", "control")
VERDICTS = {"caught", "hung", "survived", "equivalent", "set aside"}
SOURCE = re.compile(r"^(?:\.\./)*(?:var/cache/[^/]+/hdr_top_eco/src/)?")


def draw_list(out, names):
    draws = []
    for line in (out / "draws.txt").read_text().splitlines():
        config, seed = line.split()
        name = Path(config).stem
        if name in names:
            draws.append((name, seed))
    return draws


def place(change):
    """The change with the path of the patched copy cut to the project's."""
    change = SOURCE.sub("", change)
    return change.replace("build/hdr_top_eco/src/", "")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = Path(sys.argv[1])
    names = sys.argv[2:]
    failures = []
    rows = []
    for name, seed in draw_list(out, names):
        folder = out / f"{name}_{seed}"
        report_path = folder / "report.json"
        table_path = folder / "mutants" / "mutants.csv"
        if not report_path.is_file() or not table_path.is_file():
            failures.append(f"{name} seed {seed}: no report or mutant table in {folder}")
            print(f"{name:12s} {seed:>7s}  FAIL: no report or mutant table")
            continue
        report = json.loads(report_path.read_text())
        check = report.get("checks", {}).get("mutants")
        if check is None:
            failures.append(f"{name} seed {seed}: the report has no mutants check")
            continue
        survivors = []
        with table_path.open() as handle:
            for row in csv.DictReader(handle):
                if row["verdict"] not in VERDICTS or row["draw"] not in DRAWS:
                    failures.append(f"{name} seed {seed}: row {row['number']} reads {row['draw']!r}, "
                                    f"{row['verdict']!r}")
                elif row["verdict"] == "survived":
                    survivors.append(row)
        line = []
        for draw in DRAWS:
            item = next((i for i in check.get("items", []) if i.get("name") == draw), None)
            if item is None:
                failures.append(f"{name} seed {seed}: the report has no {draw} item")
                continue
            caught = re.search(r"\d+ of \d+ caught", item.get("text", ""))
            line.append(f"{draw} {caught.group(0) if caught else item.get('text', '')} {item.get('status')}")
        status = check.get("status")
        if status != "pass":
            failures.append(f"{name} seed {seed}: mutants check {status}")
        print(f"{name:12s} {seed:>7s}  {', '.join(line)}")
        for row in survivors:
            change = place(row["change"])
            print(f"{'':22s}survivor {row['number']} ({row['draw']}): {change}")
            rows.append({"level": name, "seed": seed, "number": row["number"], "draw": row["draw"],
                         "change": change})

    with (out / "survivors.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["level", "seed", "number", "draw", "change"])
        writer.writeheader()
        writer.writerows(rows)

    # Survivors that several draws share have the same change text
    shared = {}
    for row in rows:
        shared.setdefault((row["level"], row["change"]), []).append(f"{row['seed']}:{row['number']}")
    print(f"\n{len(rows)} survivors in all, {len(shared)} distinct changes")
    for (level, change), where in sorted(shared.items()):
        print(f"{level:12s} {' '.join(where):28s} {change}")

    for failure in failures:
        print(f"mutant_review: FAIL: {failure}")
    print(f"mutant_review: {'FAIL' if failures else 'PASS'}, {len(rows)} survivors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
