#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_rules.py
# Tile pin order against the tile floorplan's rules
# ------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402
from pin_order import natural, read_order  # noqa: E402

# ------------------------------------------------------------------
# Rules of flow/floorplan_tile.tcl
# ------------------------------------------------------------------

PITCH = 0.048
OFFSET = 0.012
ROW_STEP = 4 * PITCH
TOLERANCE = 0.0005

SIDES = {
    'W': ['link0_*', 'link1_*', 'link2_*', 'link3_*', 'row_eb_in_*', 'row_wb_out_*'],
    'E': ['link4_*', 'link5_*', 'link6_*', 'link7_*', 'row_eb_out_*', 'row_wb_in_*'],
    'N': ['ring_in_*', 'scan_en', 'scan_in*', 'core_clk', 'ring_clk', 'core_rst_n', 'ring_rst_n'],
    'S': ['ring_out_*', 'scan_out*'],
}

# Rows of pins about the middle of the spine: patterns, offset (um), edge
ROWS = [
    (['ring_clk', 'core_rst_n', 'ring_rst_n', 'scan_en'], -6.0, 'N'),
    (['ring_in_*'], 8.0, 'N'),
    (['scan_in*'], -16.0, 'N'),
    (['ring_out_*'], 8.0, 'S'),
    (['scan_out*'], -16.0, 'S'),
]


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r'\*', '.*') + '$')


def matches(name, patterns):
    return any(glob(pattern).match(name) for pattern in patterns)


def tcl_round(value):
    """Rounding as Tcl's round(), half away from zero."""
    return math.floor(value + 0.5) if value >= 0 else -math.floor(-value + 0.5)


def on_track(value):
    return OFFSET + tcl_round((value - OFFSET) / PITCH) * PITCH


def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$', line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f'{path}: no setting {" ".join(missing)}')
    return values


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('tile_pins')
    parser.add_argument('partition_pins')
    parser.add_argument('netlist', help='synthesized tile netlist')
    parser.add_argument('--settings', default='flow/bannock_xbar.mk')
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings,
                             ['TILE_MARGIN', 'PARTITION_CHANNEL', 'IO_PLACER_H', 'IO_PLACER_V'])
    margin = float(settings['TILE_MARGIN'])
    channel = float(settings['PARTITION_CHANNEL'])
    tile_header, pins = read_order(arguments.tile_pins)
    part_header, part_pins = read_order(arguments.partition_pins)
    die_width, die_height = (float(value) for value in tile_header['die'])
    part_height = float(part_header['die'][1])
    netlist = Netlist(arguments.netlist)

    failures = 0

    def check(name, faults, detail):
        nonlocal failures
        if faults:
            failures += 1
            shown = '; '.join(faults[:4]) + (f'; {len(faults) - 4} more' if len(faults) > 4 else '')
            print(f'FAIL  {name:<18} {detail}: {shown}')
        else:
            print(f'PASS  {name:<18} {detail}')

    # Ports of the netlist, bit by bit
    ports = {}
    for port, (direction, msb, lsb) in netlist.ports.items():
        if msb is None:
            ports[port] = direction
        else:
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f'{port}[{bit}]'] = direction
    listed = sorted(set(ports) ^ set(pins), key=natural)
    check('pins.complete', [f'{name} {"not listed" if name in ports else "not a port"}' for name in listed],
          f'{len(pins)} pins listed, {len(ports)} ports in the netlist')
    check('pins.direction',
          [f'{name} {pins[name]["direction"]}, netlist {ports[name]}' for name in pins
           if name in ports and pins[name]['direction'] != ports[name]],
          'directions as in the netlist')

    check('pins.sides',
          [f'{name} on {pin["edge"]}' for name, pin in pins.items()
           for edge, patterns in SIDES.items()
           if matches(name, patterns) and pin['edge'] != edge],
          'link ports 0-3 and row bus west, 4-7 east, ring and scan north and south')
    check('pins.layers',
          [f'{name} on {pin["layer"]}' for name, pin in pins.items()
           if pin['layer'] != settings['IO_PLACER_H' if pin['edge'] in 'EW' else 'IO_PLACER_V']],
          f'{settings["IO_PLACER_H"]} on the east and west edges, {settings["IO_PLACER_V"]} north and south')
    check('pins.tracks',
          [f'{name} at {pin["position"]:.3f}' for name, pin in pins.items()
           if abs(on_track(pin['position']) - pin['position']) > TOLERANCE],
          f'every pin on a {PITCH} um track at offset {OFFSET}')

    taken = {}
    for name, pin in pins.items():
        taken.setdefault((pin['edge'], round(pin['position'], 3)), []).append(name)
    check('pins.overlap', [' and '.join(names) for names in taken.values() if len(names) > 1],
          'no two pins at one place')

    # The outline follows from the partitions.
    expected_height = 2 * margin + 4 * part_height + 3 * channel
    check('outline.height',
          [] if abs(expected_height - die_height) <= TOLERANCE else [f'{die_height:.3f} um'],
          f'{die_height:.3f} um, four partition rows of {part_height:.3f} um and three '
          f'{channel} um channels give {expected_height:.3f} um')

    # Link and west row pins stand level with the partition pin they meet.
    # Mirroring a column leaves every height as it is.  Each east row pin
    # stands level with the west pin of the same bit, so that abutted
    # tiles meet pin to pin.
    level_faults = []
    level_count = 0
    for name, pin in pins.items():
        if not re.match(r'link[0-7]_|row_(eb|wb)_', name):
            continue
        partner = re.sub(r'^row_eb_out', 'row_eb_in', re.sub(r'^row_wb_in', 'row_wb_out', name))
        if partner != name:
            level_count += 1
            west = pins.get(partner)
            if west is None:
                level_faults.append(f'{name} has no west pin {partner}')
            elif abs(west['position'] - pin['position']) > TOLERANCE:
                level_faults.append(f'{name} at {pin["position"]:.3f}, {partner} at {west["position"]:.3f}')
            continue
        partition = None
        for net in (name, netlist.alias.get(name)):
            for instance, port_pin, bit in netlist.sinks.get(net, []) if net else []:
                if re.fullmatch(r'u_port[0-7]', instance):
                    partition = (instance, port_pin if bit is None else f'{port_pin}[{bit}]')
        if partition is None:
            level_faults.append(f'{name} reaches no partition')
            continue
        instance, port_pin = partition
        inner = part_pins.get(port_pin)
        if inner is None or inner['edge'] not in 'EW':
            level_faults.append(f'{name} meets {instance}/{port_pin}, which is not on a side edge')
            continue
        row = int(instance[-1]) % 4
        origin = die_height - margin - part_height - row * (part_height + channel)
        height = origin + inner['position']
        level_count += 1
        if abs(height - pin['position']) > TOLERANCE:
            level_faults.append(f'{name} at {pin["position"]:.3f}, {instance}/{port_pin} at {height:.3f}')
    check('pins.level', level_faults, f'{level_count} link and row pins level with their partition pins or west twins')

    # Clock at the middle of the north edge, and the rows of pins
    centre = die_width / 2
    clock = pins.get('core_clk')
    goal = on_track(centre)
    check('pins.core_clk',
          [] if clock and clock['edge'] == 'N' and abs(clock['position'] - goal) <= TOLERANCE
          else [f'at {clock["edge"]} {clock["position"]:.3f}' if clock else 'missing'],
          f'north edge at {goal:.3f} um')
    for patterns, offset, edge in ROWS:
        names = sorted([name for name in pins if matches(name, patterns)], key=lambda n: natural(n.lower()))
        first = centre + offset - (len(names) - 1) * ROW_STEP / 2
        faults = []
        for index, name in enumerate(names):
            goal = on_track(first + index * ROW_STEP)
            pin = pins[name]
            if pin['edge'] != edge or abs(pin['position'] - goal) > TOLERANCE:
                faults.append(f'{name} at {pin["edge"]} {pin["position"]:.3f}, goal {edge} {goal:.3f}')
        check('pins.row', faults if names else ['no pins'],
              f'{len(names)} pins of {" ".join(patterns)} on {edge} about {centre + offset:.3f} um')

    if failures:
        print(f'pin rules: FAIL, {arguments.tile_pins} breaks {failures} rules')
        return 1
    print(f'pin rules: PASS, {len(pins)} pins of {arguments.tile_pins} follow the floorplan rules')
    return 0


if __name__ == '__main__':
    sys.exit(main())
