#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chain walk from each scan input
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

from netlist import Netlist

FLOP = re.compile(r'^SDF[HL]x')
BUFFER = re.compile(r'^(BUFx|HB\dx)')
INVERTER = re.compile(r'^INVx')
CLOCK_GATE = re.compile(r'^ICGx')


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--bits', required=True, help='scan bits of this level, as 0-3 or 32-35')
    parser.add_argument('--block', action='append', default=[],
                        help='MODULE=TABLE: chains of a hardened block, from its own walk')
    parser.add_argument('--table', required=True, help='chain table written here')
    parser.add_argument('--arguments', help='simulator plusargs written here')
    parser.add_argument('--model', help='behavioural model of each block written here')
    return parser.parse_args()


def bit_range(text):
    first, _, last = text.partition('-')
    first, last = int(first), int(last or first)
    return list(range(first, last + 1))


# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

def drivers_of(netlist):
    driver = {}
    for instance, pins in netlist.pins.items():
        for pin in ('Y', 'GCLK'):
            for net in pins.get(pin, []):
                driver[net] = (instance, pin)
    return driver


def clock_root(netlist, driver, net, seen=None):
    seen = seen or set()
    while net not in netlist.ports and net in driver and net not in seen:
        seen.add(net)
        instance, pin = driver[net]
        master = netlist.cells[instance]
        net = netlist.net(instance, 'CLK' if CLOCK_GATE.match(master) else 'A')
        if net is None:
            return '?'
    return net if net in netlist.ports else '?'


# ------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------

def chain_ends(netlist, blocks, net, ports_of):
    """Scan sinks reached from net through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in ports_of.get(net, []):
            found.append(('port', port, None, inverted))
        for instance, pin, bit in netlist.sinks.get(net, []):
            master = netlist.cells[instance]
            if pin == 'SI' and FLOP.match(master):
                found.append(('flop', instance, None, inverted))
            elif pin == 'scan_in' and master in blocks:
                found.append(('block', instance, bit, inverted))
            elif pin == 'A' and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.net(instance, 'Y')
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def walk(netlist, blocks, bit, ports_of, driver):
    net = f'scan_in[{bit}]'
    length, inverted, clocks, flops = 0, 0, set(), set()
    while True:
        ends = chain_ends(netlist, blocks, net, ports_of)
        if len(ends) != 1:
            names = ', '.join(f'{kind} {name}' for kind, name, _, _ in ends) or 'nothing'
            return None, f'after {length} flops the chain reaches {names}'
        kind, name, block_bit, through = ends[0]
        inverted ^= through
        if kind == 'port':
            if name != f'scan_out[{bit}]':
                return None, f'the chain ends on {name}'
            return {'bit': bit, 'length': length, 'invert': inverted,
                    'clock': '+'.join(sorted(clocks))}, None
        if kind == 'block':
            chain = blocks[netlist.cells[name]].get(block_bit)
            if chain is None:
                return None, f'{name} has no chain on scan_in[{block_bit}]'
            length += chain['length']
            inverted ^= chain['invert']
            clocks.add(chain['clock'])
            net = netlist.net(name, 'scan_out', block_bit)
        else:
            if name in flops:
                return None, f'the chain loops at {name}'
            flops.add(name)
            length += 1
            inverted ^= 1
            clocks.add(clock_root(netlist, driver, netlist.net(name, 'CLK')))
            net = netlist.net(name, 'QN')
        if net is None:
            return None, f'after {length} flops the chain has no output net'


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------

def write_model(path, netlist_path, module, chains):
    """Ports of the block as its netlist declares them, with each chain as a shift register."""
    with open(netlist_path) as handle:
        text = handle.read()
    start = text.index(f'module {module}')
    header = text[start:text.index(';', start) + 1]
    lines = [header]
    for statement in re.findall(r'^\s*(?:input|output|inout)\b[^;]*;', text[start:], re.M):
        lines.append(statement.rstrip())
    for bit, chain in sorted(chains.items()):
        length = chain['length']
        lines.append(f'  reg [{length - 1}:0] chain_{bit};')
        lines.append(f'  always @(posedge {chain["clock"]}) chain_{bit} <= {{chain_{bit}, scan_in[{bit}]}};')
        lines.append(f'  assign scan_out[{bit}] = chain_{bit}[{length - 1}] ^ 1\'b{chain["invert"]};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    arguments = parse_arguments()
    blocks = {}
    block_paths = {}
    for item in arguments.block:
        module, _, table = item.partition('=')
        with open(table) as handle:
            data = json.load(handle)
        blocks[module] = {chain['bit']: chain for chain in data['chains']}
        block_paths[module] = data['netlist']

    netlist = Netlist(arguments.netlist)
    ports_of = {}
    for port, net in netlist.alias.items():
        ports_of.setdefault(net, []).append(port)
    for bit in range(64):
        ports_of.setdefault(f'scan_out[{bit}]', []).append(f'scan_out[{bit}]')
    driver = drivers_of(netlist)

    flops = sum(1 for master in netlist.cells.values() if FLOP.match(master))
    chains, faults = [], []
    for bit in bit_range(arguments.bits):
        chain, fault = walk(netlist, blocks, bit, ports_of, driver)
        if fault:
            faults.append(f'chain {bit}: {fault}')
            continue
        if '+' in chain['clock'] or '?' in chain['clock']:
            faults.append(f'chain {bit}: clocked by {chain["clock"]}')
        chains.append(chain)
        print(f'scan_chains: chain {bit:2d}  {chain["clock"]:9s} {chain["length"]:5d} flops  '
              f'{"inverts" if chain["invert"] else "keeps polarity"}')

    # Chains through blocks count the block's flops as well.
    own = sum(chain['length'] for chain in chains)
    for module, block in blocks.items():
        copies = sum(1 for master in netlist.cells.values() if master == module)
        own -= copies * sum(chain['length'] for chain in block.values())
    print(f'scan_chains: {own} of {flops} scan flops of {netlist.name} on the chains of scan_in[{arguments.bits}]')
    if own != flops and len(chains) == len(bit_range(arguments.bits)):
        faults.append(f'{flops - own} scan flops on no chain')

    with open(arguments.table, 'w') as handle:
        json.dump({'netlist': arguments.netlist, 'module': netlist.name, 'chains': chains}, handle, indent=1)
    if arguments.arguments:
        with open(arguments.arguments, 'w') as handle:
            handle.write(f'+chains={len(chains)}\n')
            for index, chain in enumerate(chains):
                handle.write(f'+bit_{index}={chain["bit"]} +length_{index}={chain["length"]} '
                             f'+invert_{index}={chain["invert"]}\n')
    if arguments.model:
        for module, block in blocks.items():
            write_model(arguments.model, block_paths[module], module, block)

    for fault in faults:
        print(f'scan_chains: {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
