#!/usr/bin/env python3
"""Wall time and peak memory of each stage of a build."""

import argparse
import re
import sys
from pathlib import Path

FLOW_LINE = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")
TIME_LINE = re.compile(r"^([\d.]+) s, (\d+) kB$")


def read_time_file(path):
    """Read a '<seconds> s, <kB> kB' file, as the make rules write them."""
    text = path.read_text().strip().splitlines()
    if not text or not TIME_LINE.match(text[-1]):
        raise ValueError(f"{path}: no time line")
    seconds, kilobytes = TIME_LINE.match(text[-1]).groups()
    return float(seconds), int(kilobytes) / 1024


def read_flow_log(path):
    """Read the elapsed time and peak memory that a flow stage logs."""
    for line in reversed(path.read_text(errors="replace").splitlines()):
        match = FLOW_LINE.search(line)
        if match:
            hours, minutes, seconds, kilobytes = match.groups()
            wall = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
            return wall, int(kilobytes) / 1024
    return None


def level_rows(build, level):
    """Collect synthesis, each flow stage and each timed step of one level."""
    rows = []
    synth = build / level / "synth" / "runtime.txt"
    if synth.exists():
        rows.append((level, "synthesis", *read_time_file(synth)))
    logs = build / level / "logs"
    for log in sorted(logs.glob("[0-9]_*.log")) if logs.exists() else []:
        figures = read_flow_log(log)
        if figures:
            rows.append((level, log.stem, *figures))
    for timed in sorted(logs.glob("*.time")) if logs.exists() else []:
        rows.append((level, timed.stem, *read_time_file(timed)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path)
    parser.add_argument("--levels", nargs="+", default=["hdr_lane", "hdr_top", "hdr_top_eco", "hdr_top_eco_vectors"],
                        help="build folders of the levels")
    parser.add_argument("--times", default="times", help="folder of the run's own steps")
    args = parser.parse_args()

    # Gather every level's stages, then the steps of the whole run
    try:
        rows = []
        for level in args.levels:
            rows += level_rows(args.build, level)
        steps = args.build / args.times
        for timed in sorted(steps.glob("*.time")) if steps.exists() else []:
            rows.append(("run", timed.stem, *read_time_file(timed)))
    except ValueError as error:
        print(f"stage_times: FAIL, {error}")
        return 1
    if not rows:
        print(f"stage_times: FAIL, no stage found under {args.build}")
        return 1

    # Print one row a stage
    print(f"{'level':<20} {'stage':<28} {'wall s':>9} {'peak MB':>9}")
    for level, stage, wall, peak in rows:
        print(f"{level:<20} {stage:<28} {wall:>9.1f} {peak:>9.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
