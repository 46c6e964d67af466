#!/usr/bin/env python3
"""Cut a block's supply pin shapes into short pieces along their length.

The pieces abut, so the metal is unchanged, but an analysis that draws a
block's current at the middle of each pin shape then draws it all along the
straps, as the block's cells do. A length of "whole" copies the shapes
uncut.
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: split_supply_pins.py IN.lef OUT.lef PIECE_UM|whole")
    source, target = sys.argv[1], sys.argv[2]
    piece = None if sys.argv[3] == "whole" else float(sys.argv[3])
    if piece is not None and piece <= 0:
        sys.exit(f"split_supply_pins: piece length {sys.argv[3]} is not positive")
    pin = None
    pieces = 0
    shapes = 0
    lines_out = []
    rect = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
    for line in open(source):
        start = re.match(r"^\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
        elif pin and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        match = rect.match(line)
        if pin in ("VDD", "VSS") and match:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            shapes += 1

            # Cut along the longer side
            vertical = (y1 - y0) >= (x1 - x0)
            low, high = (y0, y1) if vertical else (x0, x1)
            count = 1 if piece is None else max(1, round((high - low) / piece))
            step = (high - low) / count
            for index in range(count):
                a = low + index * step
                b = high if index == count - 1 else low + (index + 1) * step
                box = (x0, a, x1, b) if vertical else (a, y0, b, y1)
                lines_out.append(f"{indent}RECT {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} ;\n")
                pieces += 1
            continue
        lines_out.append(line)
    if shapes == 0:
        sys.exit(f"split_supply_pins: no VDD or VSS shape in {source}")
    with open(target, "w") as out:
        out.writelines(lines_out)
    if piece is None:
        print(f"split_supply_pins: {shapes} supply shapes kept whole")
    else:
        print(f"split_supply_pins: {shapes} supply shapes cut into {pieces} pieces of about {piece} um")


if __name__ == "__main__":
    main()
