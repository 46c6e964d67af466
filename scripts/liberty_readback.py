#!/usr/bin/env python3
# Liberty read-back table

import argparse
import os
import re
import sys

KINDS = {
    "clock_to_output_max": ("clock to output, late", max, +1),
    "clock_to_output_min": ("clock to output, early", min, -1),
    "setup": ("setup", max, +1),
    "hold": ("hold", max, +1),
}
LINE = re.compile(r"^(" + "|".join(KINDS) + r") (\S+) (\S+) (-?\d+\.\d+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of the timing sessions' reports")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True, help="view:CORNER pairs, such as slow:SS")
parser.add_argument("--tolerance", type=float, required=True, help="ps a view may be optimistic by")
parser.add_argument("--table", required=True)
arguments = parser.parse_args()

problems = []


# Read one session's figures, refusing any line it does not know
def read_report(path):
    if not os.path.isfile(path):
        problems.append(f"missing input {path}")
        return None
    figures = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = LINE.match(line.rstrip("\n"))
            if not match:
                problems.append(f"unparsed line {number} of {path}: {line.rstrip()!r}")
                continue
            kind, port, clock, value = match.groups()
            if (kind, port, clock) in figures:
                problems.append(f"line {number} of {path} repeats {kind} {port} {clock}")
            figures[(kind, port, clock)] = float(value)
    if not figures:
        problems.append(f"no figures in {path}")
    return figures


def worst(figures, kind, clock):
    keys = [key for key in figures if key[0] == kind and key[2] == clock]
    if not keys:
        return None
    key = KINDS[kind][1](keys, key=lambda key: figures[key])
    return figures[key], key[1]


rows = []
spreads = []
for level in arguments.levels:
    for pair in arguments.corners:
        view_corner, corner = pair.split(":")
        layout = read_report(os.path.join(arguments.reports, f"{level}_{view_corner}_layout.txt"))
        view = read_report(os.path.join(arguments.reports, f"{level}_{view_corner}_view.txt"))
        if layout is None or view is None:
            continue

        # Every arc of the layout must be in the view, and no other
        only_layout = sorted(set(layout) - set(view))
        only_view = sorted(set(view) - set(layout))
        if only_layout:
            problems.append(f"{level} {corner}: {len(only_layout)} figures missing from the view, "
                            f"such as {' '.join(only_layout[0])}")
        if only_view:
            problems.append(f"{level} {corner}: {len(only_view)} figures of the view not in the layout, "
                            f"such as {' '.join(only_view[0])}")

        # Worst arc of each kind and clock, from both sides
        for kind, (title, _, _) in KINDS.items():
            for clock in sorted({key[2] for key in layout if key[0] == kind}):
                layout_worst = worst(layout, kind, clock)
                view_worst = worst(view, kind, clock)
                if view_worst is None:
                    continue
                rows.append((level, corner, f"{title} ({clock})", view_worst, layout_worst))

        # Per port: how far the view errs on the safe side
        # A late delay or a constraint is safe when the view gives more than
        # the layout, an early delay when it gives less, so a negative margin
        # is an optimistic view.
        for kind, (title, _, sense) in KINDS.items():
            keys = [key for key in layout if key[0] == kind and key in view]
            if not keys:
                continue
            margins = sorted((sense * (view[key] - layout[key]), key[1]) for key in keys)
            spreads.append((level, corner, title, len(keys), *margins[0], *margins[-1]))
            if margins[0][0] < -arguments.tolerance:
                problems.append(f"{level} {corner}: the view's {title} is optimistic by {-margins[0][0]:.1f} ps "
                                f"at {margins[0][1]}, more than {arguments.tolerance} ps")

# Print and keep the tables
lines = ["Worst arc of each kind, view against the routed layout (ps)", ""]
lines.append(f"{'level':9} {'corner':6} {'arc':32} {'view':>9} {'port':20} {'layout':>9} {'port':20} {'difference':>10}")
for level, corner, title, (view_value, view_port), (layout_value, layout_port) in rows:
    lines.append(f"{level:9} {corner:6} {title:32} {view_value:9.1f} {view_port:20} "
                 f"{layout_value:9.1f} {layout_port:20} {view_value - layout_value:+10.1f}")
lines += ["", "Margin of the view on the safe side, every port (ps, negative where optimistic)", ""]
lines.append(f"{'level':9} {'corner':6} {'arc':24} {'figures':>7} {'least':>7} {'port':20} {'most':>7} {'port':20}")
for level, corner, title, count, least, least_port, most, most_port in spreads:
    lines.append(f"{level:9} {corner:6} {title:24} {count:7} {least:7.1f} {least_port:20} {most:7.1f} {most_port:20}")
lines.append("")
for problem in problems:
    lines.append(f"liberty_readback: {problem}")
lines.append("liberty_readback: " + ("FAIL" if problems else "PASS"))
text = "\n".join(lines) + "\n"
print(text, end="")
os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
with open(arguments.table, "w") as stream:
    stream.write(text)
sys.exit(1 if problems else 0)
