#!/usr/bin/env python3
# Checks of the hand-off views

import argparse
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Hold the layout to the sign-off run that judged it
def signed_off(arguments):
    level = arguments.level
    if not os.path.isfile(arguments.report):
        fail(f"{level} has no sign-off report ({arguments.report}): sign the level off before its hand-off")
    with open(arguments.report) as stream:
        report = json.load(stream)
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN"):
        fail(f"the sign-off of {level} ended {verdict} ({arguments.report}), so its layout is not handed off")

    # Every layout file must be the one that sign-off read
    judged = report.get("inputs", {})
    lines = [f"{level} {verdict}"]
    for path in arguments.input:
        if not os.path.isfile(path):
            fail(f"{path} is missing: build the layout of {level} and sign it off")
        if path not in judged:
            fail(f"the sign-off of {level} did not read {path} ({arguments.report})")
        if digest(path) != judged[path]:
            fail(f"{path} has changed since the sign-off of {level} read it: sign the level off again")
        lines.append(f"{judged[path]}  {path}")

    # Files written beside the database must equal those that sign-off read
    for written, judged_copy in arguments.same:
        if not os.path.isfile(written) or digest(written) != digest(judged_copy):
            fail(f"{written} differs from {judged_copy}, which the sign-off of {level} read: "
                 "the layout was rebuilt after the sign-off")

    # The sign-off's own extraction and netlist must be there
    for path in arguments.needs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty: run the sign-off of {level} again")

    print(f"handoff: {level} signed off ({verdict}) on the layout it hands off")
    text = "\n".join(lines) + "\n"
    if not os.path.isfile(arguments.output) or open(arguments.output).read() != text:
        with open(arguments.output, "w") as stream:
            stream.write(text)


# Size, pins with their use and layers, and obstruction layers of a macro
def lef_view(path, macro):
    pins = {}
    obstructions = set()
    size = None
    pin = None
    in_obstruction = False
    found = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                found = words[1] == macro
            if not found:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": set(), "shapes": 0}
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1].rstrip(";")
                if in_obstruction:
                    obstructions.add(layer)
                elif pin is not None:
                    pins[pin]["layers"].add(layer)
            elif words[0] in ("RECT", "POLYGON") and pin is not None:
                pins[pin]["shapes"] += 1
    if size is None:
        fail(f"{path} holds no macro {macro}")
    return size, pins, obstructions


# Port bits of a module, from its declarations
def netlist_ports(path, module):
    ports = set()
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        ports.add(f"{name}[{bit}]")
    if not ports:
        fail(f"{path} declares no port of {module}")
    return ports


# Signal pins of a cell, bus members included
def liberty_pins(path, cell):
    pins = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                inside = match.group(1) == cell
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if inside and match:
                pins.add(match.group(1))
    if not pins:
        fail(f"{path} has no cell {cell} with pins")
    return pins


# Outline of a DEF in um
def def_die(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
    fail(f"{path} has no DIEAREA")


# Hold the LEF, Liberty and netlist of one level to each other
def views(arguments):
    level = arguments.level
    size, pins, obstructions = lef_view(arguments.lef, level)

    # Outline as in the layout
    die = def_die(arguments.layout)
    if max(abs(size[0] - die[0]), abs(size[1] - die[1])) > 0.001:
        fail(f"{arguments.lef} gives {level} {size[0]} x {size[1]} um, its DEF {die[0]} x {die[1]} um")

    # Supply pins with shapes on the level's supply layer
    for name, use in zip(arguments.supplies, ("POWER", "GROUND")):
        if name not in pins:
            fail(f"{arguments.lef} has no supply pin {name}")
        pin = pins[name]
        if pin["use"] != use or not pin["shapes"]:
            fail(f"{arguments.lef}: {name} has USE {pin['use']} and {pin['shapes']} shapes")
        print(f"handoff: {level} {name}: USE {use}, {pin['shapes']} shapes on {' '.join(sorted(pin['layers']))}")

    # Obstructions on every routing layer of the level
    missing = [layer for layer in arguments.layers if layer not in obstructions]
    if missing:
        fail(f"{arguments.lef} has no obstruction on {' '.join(missing)}")
    print(f"handoff: {level} obstructions on {' '.join(layer for layer in arguments.layers)}")

    # The same signal pins in the LEF, the netlist and every Liberty view
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ports = netlist_ports(arguments.netlist, level)
    if signals != ports:
        fail(f"{arguments.lef} and {arguments.netlist} differ in pins: "
             f"{sorted(signals - ports)[:5]} only in the LEF, {sorted(ports - signals)[:5]} only in the netlist")
    for liberty in arguments.liberty:
        lib_pins = liberty_pins(liberty, level)
        if lib_pins != ports:
            fail(f"{liberty} and {arguments.netlist} differ in pins: "
                 f"{sorted(lib_pins - ports)[:5]} only in the Liberty, {sorted(ports - lib_pins)[:5]} only in the netlist")
    layers = sorted({layer for name in signals for layer in pins[name]["layers"]})
    print(f"handoff: {level} {len(signals)} signal pins on {' '.join(layers)}, "
          f"the same in the LEF, the netlist and {len(arguments.liberty)} Liberty views")


# List every hand-off file with its size and checksum
def manifest(arguments):
    root = os.path.dirname(os.path.abspath(arguments.output))
    lines = []
    for path in arguments.files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{path} is empty")
        lines.append(f"{digest(path)}  {size:>11}  {os.path.relpath(os.path.abspath(path), root)}")
    with open(arguments.output, "w") as stream:
        stream.write("sha256" + " " * 60 + "bytes  file\n")
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(lines)} files listed in {arguments.output}")


# Commands
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("signed-off")
command.add_argument("level")
command.add_argument("--report", required=True)
command.add_argument("--input", nargs="+", default=[])
command.add_argument("--same", nargs=2, action="append", default=[], metavar=("WRITTEN", "JUDGED"))
command.add_argument("--needs", nargs="+", default=[])
command.add_argument("--output", required=True)
command.set_defaults(run=signed_off)

command = commands.add_parser("views")
command.add_argument("level")
command.add_argument("--lef", required=True)
command.add_argument("--layout", required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--liberty", nargs="+", required=True)
command.add_argument("--supplies", nargs=2, default=["VDD", "VSS"])
command.add_argument("--layers", nargs="+", required=True)
command.set_defaults(run=views)

command = commands.add_parser("manifest")
command.add_argument("--output", required=True)
command.add_argument("files", nargs="+")
command.set_defaults(run=manifest)

arguments = parser.parse_args()
arguments.run(arguments)
