#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys
import time
from dataclasses import dataclass, field

SCAN_IN = re.compile(r'^scan_in\[(\d+)\]$')
SCAN_OUT = re.compile(r'^scan_out\[(\d+)\]$')
BUFFER = re.compile(r'^(BUF|HB\d|INV|CKINV)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDF')
CLOCKED = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
CLOCK_GATE = re.compile(r'^ICG')


@dataclass
class Layout:
    design: str
    masters: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)


@dataclass
class Chain:
    bit: int
    length: int = 0
    invert: int = 0
    error: str = ''


@dataclass
class Block:
    layout: Layout
    chains: dict
    clocks: set
    counts: dict


def fail(message):
    print(f'scan_shift: {message}')
    sys.exit(1)


def statements(text, section):
    start = re.search(rf'^{section} \d+ ;', text, re.M)
    end = re.search(rf'^END {section}', text, re.M)
    if not start or not end:
        return []
    return text[start.end():end.start()].split(';')


def read_layout(path):
    with open(path) as channel:
        text = channel.read()
    design = re.search(r'^DESIGN (\S+) ;', text, re.M)
    if not design:
        fail(f'{path} has no DESIGN line')
    layout = Layout(design.group(1))

    # Components and their masters
    for statement in statements(text, 'COMPONENTS'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)', statement)
        if match:
            layout.masters[match.group(1)] = match.group(2)
            layout.pins[match.group(1)] = {}

    # Port directions
    directions = {}
    for statement in statements(text, 'PINS'):
        match = re.match(r'\s*-\s+(\S+)', statement)
        direction = re.search(r'\+ DIRECTION (\w+)', statement)
        if match and direction:
            directions[match.group(1).replace('\\', '')] = direction.group(1)

    # Connections, read from each net's head before its routing
    for statement in statements(text, 'NETS'):
        head = re.split(r'\s\+\s', statement, maxsplit=1)[0]
        match = re.match(r'\s*-\s+(\S+)', head)
        if not match:
            continue
        net = match.group(1)
        members = []
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            pin = pin.replace('\\', '')
            members.append((inst, pin))
            if inst == 'PIN':
                layout.ports[pin] = (directions.get(pin, 'INPUT'), net)
            elif inst in layout.pins:
                layout.pins[inst][pin] = net
        layout.nets[net] = members
    return layout


# Chain continuations reached from a net through buffers and inverters
def chain_sinks(layout, blocks, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, ()):
            if inst == 'PIN':
                if SCAN_OUT.match(pin):
                    found.append(('port', int(SCAN_OUT.match(pin).group(1)), inverted))
                continue
            master = layout.masters.get(inst, '')
            if SCAN_FLOP.match(master) and pin == 'SI':
                found.append(('flop', inst, inverted))
            elif master in blocks and SCAN_IN.match(pin):
                found.append(('block', (inst, int(SCAN_IN.match(pin).group(1))), inverted))
            elif BUFFER.match(master) and pin == 'A' and 'Y' in layout.pins[inst]:
                stack.append((layout.pins[inst]['Y'], inverted ^ bool(INVERTER.match(master))))
    return found


def trace_chain(layout, blocks, bit):
    chain = Chain(bit)
    net = layout.ports.get(f'scan_in[{bit}]', ('', None))[1]
    visited = set()
    while net is not None:
        found = chain_sinks(layout, blocks, net)
        if len(found) != 1:
            chain.error = f'net {net} reaches {len(found)} chain inputs'
            return chain
        kind, what, inverted = found[0]
        chain.invert ^= inverted
        if kind == 'port':
            if what != bit:
                chain.error = f'ends at scan_out[{what}]'
            return chain
        if what in visited:
            chain.error = f'loops back to {what}'
            return chain
        visited.add(what)
        if kind == 'flop':
            chain.length += 1
            chain.invert ^= 1
            net = layout.pins[what].get('QN')
        else:
            inst, inner_bit = what
            inner = blocks[layout.masters[inst]].chains.get(inner_bit)
            if inner is None or inner.error:
                chain.error = f'{inst} has no whole chain {inner_bit}'
                return chain
            chain.length += inner.length
            chain.invert ^= inner.invert
            net = layout.pins[inst].get(f'scan_out[{inner_bit}]')
    chain.error = 'ends on an open pin'
    return chain


# Pins that a net reaches through buffers, and through clock gates if asked
def fanout(layout, net, gates=False):
    pins = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.nets.get(net, ()):
            master = layout.masters.get(inst, '')
            pins.append((inst, master, pin))
            if BUFFER.match(master) and pin == 'A' and 'Y' in layout.pins[inst]:
                stack.append(layout.pins[inst]['Y'])
            if gates and CLOCK_GATE.match(master) and pin == 'CLK' and 'GCLK' in layout.pins[inst]:
                stack.append(layout.pins[inst]['GCLK'])
    return pins


def analyse(layout, blocks):
    bits = sorted(int(SCAN_IN.match(port).group(1)) for port in layout.ports if SCAN_IN.match(port))
    chains = {bit: trace_chain(layout, blocks, bit) for bit in bits}

    # Count scan flops and clock gates, the blocks' included
    counts = {'flops': 0, 'gates': 0, 'enabled flops': 0, 'enabled gates': 0}
    for master in layout.masters.values():
        if SCAN_FLOP.match(master):
            counts['flops'] += 1
        elif CLOCK_GATE.match(master):
            counts['gates'] += 1
        elif master in blocks:
            counts['flops'] += blocks[master].counts['flops']
            counts['gates'] += blocks[master].counts['gates']

    # Count the scan enable pins that scan_en drives, a block's through its own
    net = layout.ports.get('scan_en', ('', None))[1]
    for inst, master, pin in fanout(layout, net) if net else []:
        if SCAN_FLOP.match(master) and pin == 'SE':
            counts['enabled flops'] += 1
        elif CLOCK_GATE.match(master) and pin == 'SE':
            counts['enabled gates'] += 1
        elif master in blocks and pin == 'scan_en':
            counts['enabled flops'] += blocks[master].counts['enabled flops']
            counts['enabled gates'] += blocks[master].counts['enabled gates']

    # Find the clock inputs
    clocks = set()
    for port, (direction, net) in layout.ports.items():
        for inst, master, pin in fanout(layout, net, gates=True) if direction == 'INPUT' else []:
            if (CLOCKED.match(master) and pin == 'CLK') or (master in blocks and pin in blocks[master].clocks):
                clocks.add(port)
    return Block(layout, chains, clocks, counts)


# Print what the layout holds, and return its faults
def summarize(block):
    counts = block.counts
    on_chains = sum(chain.length for chain in block.chains.values() if not chain.error)
    print(f'  {block.layout.design}: {len(block.chains)} chains, {counts["flops"]} scan flops, '
          f'{on_chains} on whole chains, clocks {", ".join(sorted(block.clocks))}')
    print(f'  scan_en reaches {counts["enabled flops"]} of {counts["flops"]} scan flops and '
          f'{counts["enabled gates"]} of {counts["gates"]} clock gates')
    errors = [f'chain {chain.bit}: {chain.error}' for chain in block.chains.values() if chain.error]
    if not block.chains:
        errors.append('no scan_in port')
    if on_chains != counts['flops'] and not errors:
        errors.append(f'{counts["flops"] - on_chains} scan flops are on no chain')
    if counts['enabled flops'] != counts['flops'] or counts['enabled gates'] != counts['gates']:
        errors.append('scan_en misses some scan enable pins')
    return errors


# Ports of the simulated module, from its declarations
def netlist_ports(path, design):
    with open(path) as channel:
        text = channel.read()
    body = re.search(rf'^module {re.escape(design)}\b.*?^endmodule', text, re.M | re.S)
    if not body:
        fail(f'{path} has no module {design}')
    ports = []
    for direction, msb, lsb, name in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;',
                                                body.group(0), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def used_cells(paths):
    cells = set()
    physical = set()
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\((\s*\))?', re.M)
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}
    for path in paths:
        with open(path) as channel:
            for name, empty in pattern.findall(channel.read()):
                if name not in keywords:
                    (physical if empty else cells).add(name)
    return cells, physical - cells


def defined_modules(paths):
    modules = set()
    for path in paths:
        with open(path) as channel:
            modules.update(re.findall(r'^\s*module\s+([A-Za-z_][\w$]*)', channel.read(), re.M))
    return modules


# Cell models from Liberty, cut to the cells in use
def write_cell_models(liberty, cells, physical, folder):
    script = ''.join(f'read_liberty -ignore_miss_func {path}\n' for path in liberty)
    script += f'write_verilog -noattr {folder}/cells_all.v\n'
    with open(f'{folder}/cells.ys', 'w') as channel:
        channel.write(script)
    run(['yosys', '-q', '-s', f'{folder}/cells.ys'], f'{folder}/cells.log')
    with open(f'{folder}/cells_all.v') as channel:
        text = channel.read()
    kept = [module for module in re.findall(r'^module .*?^endmodule\n', text, re.M | re.S)
            if re.match(r'module (\S+?)\(', module).group(1) in cells]

    # Give taps and other cells without pins an empty module
    kept += [f'module {name};\nendmodule\n' for name in sorted(physical)]
    with open(f'{folder}/cells.v', 'w') as channel:
        channel.write(''.join(kept))
    return f'{folder}/cells.v'


def run(command, log):
    with open(log, 'w') as channel:
        status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as channel:
            lines = channel.read().splitlines()
        errors = [line for line in lines if '%Error' in line or 'ERROR' in line] or lines[-20:]
        print('\n'.join(errors[:20]))
        fail(f'{command[0]} failed, see {log}')


def random_value(width):
    words = (width + 31) // 32
    parts = ', '.join('$urandom()' for _ in range(words))
    return f'{width}\'({{{parts}}})' if words > 1 else f'{width}\'($urandom())'


def write_bench(path, design, ports, chains, clocks, window, period, max_length):
    bits = sorted(chains)
    count = len(bits)
    lengths = ', '.join(str(chains[bit].length) for bit in bits)
    inverts = ', '.join(str(chains[bit].invert) for bit in bits)
    inputs = [(name, width) for direction, name, width in ports
              if direction == 'input' and name not in clocks and name not in ('scan_in', 'scan_en', 'test_mode')]
    lines = [
        '`timescale 1ns/1ps',
        '',
        'module scan_shift_tb;',
        '',
        f'  localparam int CHAINS = {count};',
        f'  localparam int WINDOW = {window};',
        '  localparam int CYCLES = 5 * WINDOW;',
        f'  localparam int MAX_LENGTH = {max_length};',
        f'  localparam int LENGTH [CHAINS] = \'{{{lengths}}};',
        f'  localparam bit INVERT [CHAINS] = \'{{{inverts}}};',
        '',
        '  logic shift_clock = 1\'b0;',
        '  logic [CHAINS-1:0] scan_in = \'0;',
        '  wire [CHAINS-1:0] scan_out;',
    ]
    lines += [f'  logic [{width - 1}:0] {name} = \'0;' for name, width in inputs]
    lines += [
        '',
        '  bit driven [CHAINS][CYCLES + 1];',
        '  bit observed [CHAINS][CYCLES + 1];',
        '  logic [31:0] lfsr [CHAINS];',
        '  int failed = 0;',
        '  int flops = 0;',
        '',
        f'  always #{period / 2:g} shift_clock = ~shift_clock;',
        '',
        f'  {design} dut (',
    ]
    connections = []
    for direction, name, width in ports:
        if name in clocks:
            connections.append(f'    .{name}(shift_clock)')
        elif name in ('scan_en', 'test_mode'):
            connections.append(f'    .{name}(1\'b1)')
        elif name in ('scan_in', 'scan_out'):
            connections.append(f'    .{name}({name})')
        elif direction == 'input':
            connections.append(f'    .{name}({name})')
        else:
            connections.append(f'    .{name}()')
    lines.append(',\n'.join(connections))
    lines += [
        '  );',
        '',
        '  // Bit into each chain before rising edge number cycle',
        '  function automatic bit stimulus(int chain, int cycle);',
        '    if (cycle == WINDOW + 1) begin',
        '      return 1\'b1;',
        '    end',
        '    if (cycle > 2 * WINDOW && cycle <= 4 * WINDOW) begin',
        '      lfsr[chain] = {lfsr[chain][30:0], 1\'b0} ^ (lfsr[chain][31] ? 32\'h04c11db7 : 32\'h0);',
        '      return lfsr[chain][0];',
        '    end',
        '    return 1\'b0;',
        '  endfunction',
        '',
        '  // Check one chain against its layout',
        '  function automatic void judge(int chain);',
        '    int length = 0;',
        '    int walking_errors = 0;',
        '    int random_errors = 0;',
        '    bit invert;',
        '    bit expected;',
        '    for (int cycle = WINDOW + 1; cycle <= 2 * WINDOW && length == 0; cycle++) begin',
        '      if (observed[chain][cycle] != observed[chain][WINDOW]) begin',
        '        length = cycle - WINDOW;',
        '      end',
        '    end',
        '    invert = INVERT[chain] ^ bit\'((length - LENGTH[chain]) & 1);',
        '    for (int cycle = length; cycle <= CYCLES && length > 0; cycle++) begin',
        '      expected = driven[chain][cycle - length + 1] ^ invert;',
        '      if (observed[chain][cycle] != expected) begin',
        '        if (cycle <= 2 * WINDOW) begin',
        '          walking_errors++;',
        '        end else begin',
        '          random_errors++;',
        '        end',
        '      end',
        '    end',
        '    flops += length;',
        '    if (length == 0) begin',
        '      failed++;',
        '      $display("chain %2d  length none  layout %3d  no bit came out in %0d cycles  FAIL",',
        '               chain, LENGTH[chain], WINDOW);',
        '    end else if (length != LENGTH[chain] || length > MAX_LENGTH || walking_errors + random_errors > 0) begin',
        '      failed++;',
        '      $display("chain %2d  length %3d  layout %3d  walking errors %0d  random errors %0d  FAIL",',
        '               chain, length, LENGTH[chain], walking_errors, random_errors);',
        '    end else begin',
        '      $display("chain %2d  length %3d  layout %3d  walking errors 0  random errors 0  PASS",',
        '               chain, length, LENGTH[chain]);',
        '    end',
        '  endfunction',
        '',
        '  initial begin',
        '    for (int chain = 0; chain < CHAINS; chain++) begin',
        '      lfsr[chain] = 32\'h1234567 + 32\'(chain) * 32\'h9e3779b9;',
        '    end',
        f'    $display("shifting %0d chains at {1000 / period:g} MHz: flush, walking one, pseudo-random, flush", CHAINS);',
        '',
        '    // Sample the outputs, then drive the next bits, at each falling edge',
        '    for (int cycle = 1; cycle <= CYCLES + 1; cycle++) begin',
        '      @(negedge shift_clock);',
        '      for (int chain = 0; chain < CHAINS; chain++) begin',
        '        observed[chain][cycle - 1] = scan_out[chain];',
        '        if (cycle <= CYCLES) begin',
        '          driven[chain][cycle] = stimulus(chain, cycle);',
        '          scan_in[chain] = driven[chain][cycle];',
        '        end',
        '      end',
    ]
    lines += [f'      {name} = {random_value(width)};' for name, width in inputs]
    lines += [
        '    end',
        '',
        '    // Judge each chain',
        '    for (int chain = 0; chain < CHAINS; chain++) begin',
        '      judge(chain);',
        '    end',
        '    $display("%0d chains, %0d flops shifted: %0d passed, %0d failed", CHAINS, flops, CHAINS - failed, failed);',
        '    if (failed == 0) begin',
        '      $display("SCAN PASS");',
        '    end else begin',
        '      $display("SCAN FAIL");',
        '    end',
        '    $finish;',
        '  end',
        '',
        '  // Watchdog',
        '  initial begin',
        f'    #({period} * (CYCLES + 10));',
        '    $display("SCAN FAIL: watchdog");',
        '    $finish;',
        '  end',
        '',
        'endmodule',
        '',
    ]
    with open(path, 'w') as channel:
        channel.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='Shift patterns through every scan chain of a netlist.')
    parser.add_argument('--netlist', required=True, help='netlist to simulate')
    parser.add_argument('--layout', required=True, help='DEF of the same level, which gives the chain lengths')
    parser.add_argument('--block', nargs=2, action='append', default=[], metavar=('NETLIST', 'DEF'),
                        help='hardened block inside the level, simulated from its own netlist')
    parser.add_argument('--liberty', nargs='+', required=True, help='Liberty of the kit cells, one corner')
    parser.add_argument('--models', nargs='+', default=[], help='models of the memories and the clock gate')
    parser.add_argument('--build', required=True, help='folder for the generated bench and the build')
    parser.add_argument('--max-length', type=int, default=500)
    parser.add_argument('--period', type=float, default=10.0, help='shift clock period in ns')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    options = parser.parse_args()
    started = time.time()

    # Check that every input is there
    block_files = [path for pair in options.block for path in pair]
    for path in [options.netlist, options.layout] + block_files + options.liberty + options.models:
        if not os.path.isfile(path):
            fail(f'{path} is missing')
    os.makedirs(options.build, exist_ok=True)

    # Trace the chains of each block, then of the level
    blocks = {}
    for netlist, layout_path in options.block:
        print(f'reading {layout_path}')
        block = analyse(read_layout(layout_path), blocks)
        blocks[block.layout.design] = block
        summarize(block)
    print(f'reading {options.layout}')
    level = analyse(read_layout(options.layout), blocks)
    design = level.layout.design
    chains = level.chains
    layout_errors = summarize(level)
    for chain in chains.values():
        if chain.length > options.max_length:
            layout_errors.append(f'chain {chain.bit}: {chain.length} flops, above {options.max_length}')
    for error in layout_errors:
        print(f'  layout: {error}')

    # Check the ports that shift mode needs
    ports = netlist_ports(options.netlist, design)
    names = {name for direction, name, width in ports}
    for name in ('scan_in', 'scan_out', 'scan_en', 'test_mode'):
        if name not in names:
            fail(f'{design} has no port {name}')
    if not level.clocks:
        fail(f'no input of {design} reaches a clock pin')

    # Write the cell models that the netlists need
    netlists = [options.netlist] + [netlist for netlist, layout_path in options.block]
    needed, physical = used_cells(netlists)
    needed -= defined_modules(netlists + options.models)
    print(f'writing models of {len(needed)} kit cells into {options.build}/cells.v')
    cells = write_cell_models(options.liberty, needed, physical, options.build)
    missing = needed - defined_modules([cells])
    if missing:
        fail(f'no model for {", ".join(sorted(missing))}')

    # Write and build the bench
    window = max([options.max_length] + [chain.length for chain in chains.values()]) + 16
    bench = f'{options.build}/scan_shift_tb.sv'
    write_bench(bench, design, ports, chains, level.clocks, window, options.period, options.max_length)
    print(f'building {bench} with Verilator ({options.threads} threads)')
    building = time.time()

    # Skip the scoped data-flow pass, which took 272 of the 380 s that
    # Verilator spent converting the placed top, and saves little in a run
    # of a few thousand cycles
    run(['verilator', '--binary', '--timing', '-j', str(options.threads), '--x-initial', 'unique',
         '--x-assign', 'unique', '-fno-dfg-scoped', '-Wno-fatal', '-Wno-lint', '-Wno-style', '--timescale', '1ns/1ps',
         '--output-split', '20000', '--top-module', 'scan_shift_tb', '-Mdir', f'{options.build}/obj',
         '-o', 'scan_shift_tb', cells] + options.models + netlists[1:] + [options.netlist, bench],
        f'{options.build}/build.log')
    built = time.time()
    print(f'  built in {built - building:.0f} s')

    # Run it from random flop contents
    print(f'running {len(chains)} chains, seed {options.seed}')
    log = f'{options.build}/run.log'
    result = subprocess.run([f'{options.build}/obj/scan_shift_tb', '+verilator+rand+reset+2',
                             f'+verilator+seed+{options.seed}'], capture_output=True, text=True)
    with open(log, 'w') as channel:
        channel.write(result.stdout + result.stderr)
    output = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith('- ')]
    for line in output:
        print(f'  {line}')
    print(f'  ran in {time.time() - built:.1f} s, {time.time() - started:.0f} s in all')

    passed = result.returncode == 0 and output and output[-1] == 'SCAN PASS' and not layout_errors
    if layout_errors:
        print(f'layout check failed: {len(layout_errors)} faults')
    print('scan shift PASS' if passed else 'scan shift FAIL')
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
