#!/usr/bin/env python3
"""Functional ECO patch: new registers and their logic cones, as cells and connections.

The patched RTL is synthesized with the release's settings. Every register
of that netlist that the routed database lacks is new. Its fan-in cone is
copied from the new netlist back to the registers, ports and macro pins that
the database already has, so that no start cell changes. Read data of the
new register joins the old read mux ahead of the port buffers, by a small
mapped term written out below.

The patch is written as lines of tab-separated fields:

  cell    NAME MASTER                 a new cell
  connect NAME PIN NET                a pin of a new cell on a net
  rewire  NAME PIN NET                a pin of a start cell moved to a new net
  clock   NAME PORT                   a new register's clock pin, on PORT's tree
  net     NET                         a new net
NET is a new net's name, or "start:NAME" for a net of the database.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.loads = defaultdict(list)
        self.driver = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for kind, body in re.findall(r"\b(input|output)\s+([^;]*);", text):
            body = body.strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = []
            if match:
                high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
                for name in rest.split(","):
                    name = name.strip()
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.append(f"{name}[{bit}]")
            else:
                names = [name.strip() for name in body.split(",")]
            (self.inputs if kind == "input" else self.outputs).update(names)
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if not net:
                    continue
                net = net[1:].strip() if net.startswith("\\") else net
                pins[pin] = net
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and CELL.search(master):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_register(self, name):
        return bool(REGISTER.match(self.masters[name]))


def base_name(name):
    """Name of a register without the cell-kind suffix of synthesis."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def fail(message):
    print(f"eco_patch: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    new = Netlist(args.new)
    start = Netlist(args.start)
    print(f"eco_patch: {len(new.masters)} cells in the new netlist, {len(start.masters)} in the start database")

    # Pair the start database's registers with the new netlist's by name
    start_registers = {base_name(name): name for name in start.masters if start.is_register(name)}
    new_registers = [name for name in new.masters if new.is_register(name)]
    added = sorted(name for name in new_registers if base_name(name) not in start_registers)
    kept = {base_name(name) for name in new_registers} & set(start_registers)
    lost = sorted(set(start_registers) - {base_name(name) for name in new_registers})
    if lost:
        fail(f"{len(lost)} registers of the start database are not in the new netlist: {lost[:5]}")
    print(f"eco_patch: {len(added)} new registers, {len(kept)} kept")

    lines = []
    new_nets = {}
    port_buffers = {}

    def new_net(name):
        if name not in new_nets:
            new_nets[name] = f"eco_net_{len(new_nets)}"
            lines.append(("net", new_nets[name]))
        return new_nets[name]

    # Net of the start database for a leaf of a cone
    def start_net(net):
        if net in new.inputs:
            # Take an input after its port buffer where that is a plain buffer.
            # Where it is a slow hold buffer, whose output feeds start paths
            # that the added load would slow, the new logic gets a port buffer
            # of its own.
            port_loads = start.loads.get(net, [])
            if len(port_loads) != 1:
                fail(f"input {net} does not meet exactly one port buffer in the start database")
            buffer = port_loads[0][0]
            if start.masters[buffer].startswith("BUF"):
                return "start:" + start.pins[buffer]["Y"]
            if net not in port_buffers:
                name = "eco_port_" + re.sub(r"\W", "_", net).strip("_")
                port_buffers[net] = name + "_out"
                lines.append(("net", name + "_out"))
                lines.append(("cell", name, "BUFx2_ASAP7_75t_R"))
                lines.append(("connect", name, "A", "start:" + net))
                lines.append(("connect", name, "Y", name + "_out"))
            return port_buffers[net]
        if net in new.driver:
            cell, pin = new.driver[net]
            if not new.is_register(cell):
                fail(f"leaf {net} is driven by the logic cell {cell}")
            twin = start_registers.get(base_name(cell))
            if twin is None:
                return None
            if pin not in start.pins[twin]:
                fail(f"register {twin} has no pin {pin}")
            return "start:" + start.pins[twin][pin]
        fail(f"leaf net {net} is driven by neither a port nor a register")

    # Copy each new register's cone, stopping at what the start database has
    copied = {}
    stack = []
    for register in added:
        lines.append(("cell", register, new.masters[register]))
        for pin, net in new.pins[register].items():
            if pin == "CLK":
                if net not in new.inputs:
                    fail(f"register {register} is clocked by {net}, not by a clock port")
                lines.append(("clock", register, net))
            elif pin in OUTPUT_PINS:
                lines.append(("connect", register, pin, new_net(net)))
            else:
                stack.append(net)
                lines.append(("connect", register, pin, None, net))

    leaves = {}
    while stack:
        net = stack.pop()
        if net in leaves or net in copied.values():
            continue
        driver = new.driver.get(net)
        if driver is None or new.is_register(driver[0]):
            target = start_net(net)
            if target is None:
                leaves[net] = new_net(net)
            else:
                leaves[net] = target
            continue
        cell, _ = driver
        if cell in copied:
            continue
        copied[cell] = net
        name = f"eco_{len(copied)}"
        lines.append(("cell", name, new.masters[cell]))
        for pin, pin_net in new.pins[cell].items():
            if pin in OUTPUT_PINS:
                lines.append(("connect", name, pin, new_net(pin_net)))
            else:
                stack.append(pin_net)
                lines.append(("connect", name, pin, None, pin_net))

    # Resolve the pending inputs now that every net is known
    resolved = []
    for line in lines:
        if line[0] == "connect" and line[3] is None:
            net = line[4]
            target = leaves.get(net) or new_nets.get(net)
            if target is None:
                fail(f"net {net} was neither copied nor found in the start database")
            resolved.append(("connect", line[1], line[2], target))
        else:
            resolved.append(line)
    lines = resolved
    print(f"eco_patch: {len(copied)} logic cells copied from the new netlist, "
          f"{sum(1 for target in leaves.values() if target.startswith('start:'))} leaves on start nets")

    # Join the new register's read data to the old read mux at the port buffers
    # Word 0x019 reads zero in the start database, so the new bits OR in.
    # The address-phase registers hold the inverse on QN.
    def register_output(name):
        twin = start_registers.get(name)
        if twin is None:
            fail(f"register {name} is not in the start database")
        return "start:" + start.pins[twin]["QN"]

    word = 0x019
    access_n = register_output("u_regs.access")
    write_n = register_output("u_regs.access_write")
    word_n = [register_output(f"u_regs.access_word[{bit}]") for bit in range(10)]
    ones = [word_n[bit] for bit in range(10) if word >> bit & 1]
    zeros = [word_n[bit] for bit in range(10) if not word >> bit & 1]
    if len(ones) != 3 or len(zeros) != 7:
        fail("the read term is mapped for three set bits of the word offset")

    def cell(name, master, pins):
        lines.append(("cell", name, master))
        for pin, net in pins.items():
            lines.append(("connect", name, pin, net))

    for name in ("eco_read_ones", "eco_read_zeros_low", "eco_read_zeros_high", "eco_read_select"):
        lines.append(("net", name + "_out"))
    cell("eco_read_ones", "NOR4xp75_ASAP7_75t_R",
         {**dict(zip(("A", "B", "C", "D"), [access_n] + ones)), "Y": "eco_read_ones_out"})
    cell("eco_read_zeros_low", "AND4x1_ASAP7_75t_R",
         {**dict(zip(("A", "B", "C", "D"), zeros[:4])), "Y": "eco_read_zeros_low_out"})
    cell("eco_read_zeros_high", "AND4x1_ASAP7_75t_R",
         {**dict(zip(("A", "B", "C", "D"), zeros[4:] + [write_n])), "Y": "eco_read_zeros_high_out"})
    cell("eco_read_select", "AND3x1_ASAP7_75t_R",
         {"A": "eco_read_ones_out", "B": "eco_read_zeros_low_out", "C": "eco_read_zeros_high_out", "Y": "eco_read_select_out"})
    for bit in range(8):
        register = next((r for r in added if base_name(r) == f"u_regs.error_cause[{bit}]"), None)
        if register is None:
            fail(f"u_regs.error_cause[{bit}] is not among the new registers")
        cause_n = new_net(new.pins[register]["QN"])
        port = f"ahb_hrdata[{bit}]"
        drivers = [(cell_name, pin) for cell_name, pins in start.pins.items() for pin, net in pins.items()
                   if net == port and pin in OUTPUT_PINS]
        if len(drivers) != 1 or not start.masters[drivers[0][0]].startswith(("BUF", "HB")):
            fail(f"{port} is not driven by one port buffer")
        port_buffer = drivers[0][0]
        old = "start:" + start.pins[port_buffer]["A"]
        lines.append(("net", f"eco_read_bit_{bit}"))
        lines.append(("net", f"eco_read_data_{bit}"))
        cell(f"eco_read_invert_{bit}", "INVx1_ASAP7_75t_R", {"A": cause_n, "Y": f"eco_read_bit_{bit}"})
        cell(f"eco_read_join_{bit}", "AO21x1_ASAP7_75t_R",
             {"A1": "eco_read_select_out", "A2": f"eco_read_bit_{bit}", "B": old, "Y": f"eco_read_data_{bit}"})
        lines.append(("rewire", port_buffer, "A", f"eco_read_data_{bit}"))

    # Hold the acknowledge high while the re-arm count runs
    # The start logic reads the acknowledge from its synchronizer's inverted
    # output. Its logic loads move to a new net that is also low while any
    # bit of the count is set (every QN high means a count of zero).
    acknowledge = start_registers.get("u_cfg_cdc.u_error_ack_sync.stage2")
    if acknowledge is None:
        fail("the acknowledge synchronizer is not in the start database")
    acknowledge_n = start.pins[acknowledge]["QN"]
    count_n = []
    for bit in range(4):
        register = next((r for r in added if base_name(r) == f"u_cfg_cdc.rearm_count[{bit}]"), None)
        if register is None:
            fail(f"u_cfg_cdc.rearm_count[{bit}] is not among the new registers")
        count_n.append(new_net(new.pins[register]["QN"]))
    lines.append(("net", "eco_acknowledge_n"))
    cell("eco_acknowledge", "AND5x1_ASAP7_75t_R",
         {**dict(zip(("A", "B", "C", "D", "E"), ["start:" + acknowledge_n] + count_n)), "Y": "eco_acknowledge_n"})
    moved = 0
    for cell_name, pin in start.loads[acknowledge_n]:
        if pin == "SI" or REGISTER.match(start.masters[cell_name]):
            continue
        lines.append(("rewire", cell_name, pin, "eco_acknowledge_n"))
        moved += 1
    if moved == 0:
        fail("no logic reads the acknowledge synchronizer")

    # Declare every net and cell ahead of the connections
    order = {"net": 0, "cell": 1, "connect": 2, "clock": 3, "rewire": 4}
    lines.sort(key=lambda line: order[line[0]])
    cells = [line for line in lines if line[0] == "cell"]
    counts = defaultdict(int)
    for line in cells:
        counts["register" if REGISTER.match(line[2]) else "logic"] += 1
    with open(args.output, "w") as handle:
        for line in lines:
            handle.write("\t".join(str(field) for field in line) + "\n")
    print(f"eco_patch: {len(cells)} cells ({counts['register']} registers, {counts['logic']} logic), "
          f"{sum(1 for line in lines if line[0] == 'net')} new nets, "
          f"{sum(1 for line in lines if line[0] == 'rewire')} start pins moved, written to {args.output}")


if __name__ == "__main__":
    main()
