#!/usr/bin/env python3
# Size account of the levels

import argparse
import re
import sys
from collections import Counter

# Modules of rtl/common, counted with the module that instantiates them
WRAPPERS = ("hdr_sram_", "hdr_clock_gate", "hdr_sync", "hdr_reset_sync")

# Components left out of the placed count
FILL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Cells that layout adds, by the prefix of the name it gives them
ADDED_KINDS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload)|_clkbuf$")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup and slew repair", re.compile(r"^(rebuffer|load_slew|max_length|remap|wire|split|gain)\d+$")),
    ("port buffers", re.compile(r"^(input|output|port_buffer_)\d+$")),
]

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def progress(text):
    print(f"size_account: {text}", file=sys.stderr, flush=True)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def kind_of(cell):
    if "_ASAP7_75t_" not in cell:
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    return "logic"


def read_modules(path):
    """Return {module: [(type, instance)]} of a structural netlist."""
    modules = {}
    current = None
    statement = []
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = stripped.split()[1].split("(")[0]
                modules[current] = []
                statement = []
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None or not stripped or stripped.startswith(("//", "(*")):
                continue
            statement.append(line)
            if not stripped.endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            match = INSTANCE.match(text)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


def tally(modules, module, cache):
    """Count the cells of a module and everything below it, by kind."""
    if module in cache:
        return cache[module]
    counts = Counter()
    for cell, _ in modules[module]:
        if cell in modules:
            counts.update(tally(modules, cell, cache))
        else:
            counts[kind_of(cell)] += 1
    cache[module] = counts
    return counts


def unit_rows(modules, top):
    """Rows of the level's units, then its own logic, from a netlist built unit by unit."""
    cache = {}
    own = Counter()
    units = []
    for cell, instance in modules[top]:
        if cell not in modules:
            own[kind_of(cell)] += 1
        elif cell.startswith(WRAPPERS):
            own.update(tally(modules, cell, cache))
        else:
            units.append((instance, re.split(r"[$]|__", cell)[0], tally(modules, cell, cache)))
    return units, own


def flat_counts(path):
    """Count the cells of a flat netlist by kind, and name its standard cells."""
    modules = read_modules(path)
    if len(modules) != 1:
        sys.exit(f"size_account: {path} holds {len(modules)} modules, not one flat level")
    counts = Counter()
    names = set()
    for cell, instance in next(iter(modules.values())):
        counts[kind_of(cell)] += 1
        if kind_of(cell) != "macro":
            names.add(instance)
    return counts, names


def placed_counts(path, synthesized):
    """Count the placed cells of a DEF by where they come from."""
    counts = Counter()
    found = set()
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            fields = line.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = plain(fields[1])
            cell = fields[2]
            if cell.startswith(FILL_PREFIXES):
                counts["taps" if cell.startswith("TAPCELL") else "fill"] += 1
                continue
            if kind_of(cell) == "macro":
                counts["macros"] += 1
                continue
            counts["placed"] += 1
            if name in synthesized:
                found.add(name)
                counts["from synthesis"] += 1
                continue
            if cell.startswith("TIE"):
                counts["tie cells"] += 1
                continue
            for kind, pattern in ADDED_KINDS:
                if pattern.search(name):
                    counts[kind] += 1
                    break
            else:
                counts["other added"] += 1
    counts["removed in layout"] = len(synthesized - found)
    return counts


def number(value):
    return f"{value:,}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return "\n".join(lines)


def unit_table(name, units, own, whole_cells, whole_flops):
    total = Counter(own)
    for _, _, counts in units:
        total.update(counts)
    total_cells = total["flop"] + total["logic"]

    # List the largest unit first and the level's own logic last
    labelled = [(f"``{module}``", counts)
                for _, module, counts in sorted(units, key=lambda unit: -(unit[2]["flop"] + unit[2]["logic"]))]
    labelled.append((f"``{name}`` itself, with the wrappers it holds", own))
    rows = []
    for label, counts in labelled:
        cells = counts["flop"] + counts["logic"]
        rows.append([label, number(counts["flop"]), number(cells), f"{100 * cells / total_cells:.1f}%"])
    rows.append(["sum, each unit built apart", number(total["flop"]), number(total_cells), "100%"])
    rows.append([f"``{name}`` built whole", number(whole_flops), number(whole_cells),
                 f"{100 * whole_cells / total_cells:.1f}%"])
    progress(f"{name}: {total_cells} cells unit by unit, {whole_cells} built whole")
    return list_table(f"Synthesized cells of ``{name}`` by unit", ["unit", "flops", "cells", "share"], rows)


def placed_table(placed):
    columns = list(placed.values())
    rows = [["synthesized"] + [number(whole) for whole, _ in columns],
            ["removed or merged in layout"] + [number(-counts["removed in layout"]) for _, counts in columns]]
    for kind in ["clock tree", "hold repair", "setup and slew repair", "port buffers", "tie cells", "other added"]:
        if any(counts[kind] for _, counts in columns):
            rows.append([f"added, {kind}"] + [number(counts[kind]) for _, counts in columns])
    rows.append(["placed, without taps and fill"] + [number(counts["placed"]) for _, counts in columns])
    rows.append(["taps (not counted)"] + [number(counts["taps"]) for _, counts in columns])
    return list_table("Placed cells of each level", ["cells"] + [f"``{name}``" for name in placed], rows)


def plan_table(placed, plan, lanes):
    lane_whole, lane_counts = placed["hdr_lane"]
    top_whole, top_counts = placed["hdr_top"]
    levels = [
        ("``hdr_lane``", plan.get("hdr_lane", 0), lane_whole, lane_counts["placed"]),
        ("``hdr_top``", plan.get("hdr_top", 0), top_whole, top_counts["placed"]),
        (f"design ({lanes} x ``hdr_lane`` + ``hdr_top``)",
         lanes * plan.get("hdr_lane", 0) + plan.get("hdr_top", 0),
         lanes * lane_whole + top_whole, lanes * lane_counts["placed"] + top_counts["placed"]),
    ]
    rows = []
    for label, planned, synthesized, laid_out in levels:
        row = [label, number(planned), number(synthesized), number(laid_out)]
        if planned:
            row += [f"{100 * (synthesized - planned) / planned:+.0f}%", f"{100 * (laid_out - planned) / planned:+.0f}%"]
        else:
            row += ["-", "-"]
        rows.append(row)
    progress(f"design: {levels[2][2]} synthesized, {levels[2][3]} placed")
    return list_table("Cells against the plan",
                      ["level", "planned", "synthesized", "placed", "synthesized over plan", "placed over plan"], rows)


def main():
    parser = argparse.ArgumentParser(description="Size account of the levels")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "UNITS", "WHOLE", "DEF"),
                        help="a level, its netlist built unit by unit, its own netlist and its final DEF")
    parser.add_argument("--plan", nargs=2, action="append", default=[], metavar=("NAME", "CELLS"),
                        help="planned cells of a level")
    parser.add_argument("--lanes", type=int, default=4, help="instances of hdr_lane in the design")
    arguments = parser.parse_args()

    # Count each level's units, then its placed cells
    placed = {}
    output = []
    for name, units_path, whole_path, def_path in arguments.level:
        progress(f"reading {name} built unit by unit from {units_path}")
        units, own = unit_rows(read_modules(units_path), name)
        progress(f"reading {name} built whole from {whole_path}")
        whole, names = flat_counts(whole_path)
        whole_cells = whole["flop"] + whole["logic"]
        output.append(unit_table(name, units, own, whole_cells, whole["flop"]))
        progress(f"reading the placed {name} from {def_path}")
        placed[name] = (whole_cells, placed_counts(def_path, names))
        progress(f"{name}: {placed[name][1]['placed']} placed cells without taps and fill")
    output.append(placed_table(placed))

    # Compare the design with the plan
    if "hdr_lane" in placed and "hdr_top" in placed:
        plan = {name: int(cells) for name, cells in arguments.plan}
        output.append(plan_table(placed, plan, arguments.lanes))

    print(".. Printed by scripts/size_account.py, not edited by hand\n")
    print("\n".join(output))


if __name__ == "__main__":
    main()
