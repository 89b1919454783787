#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_order.py
# Pin order of a placed level, written or compared
# ------------------------------------------------------------------

import argparse
import re
import sys

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

# First match wins.  A pin that matches nothing stops the run, so a new
# port is never listed without its interface.
INTERFACES = {
    'xbar_port': [
        (r'link_(rx_valid|rx_flit|tx_credit_|peer_ready)', 'link receive'),
        (r'link_(tx_valid|tx_flit|rx_credit_|ready)', 'link transmit'),
        (r'row_(outer_in|inner_out)_', 'row bus from link edge'),
        (r'row_(inner_in|outer_out)_', 'row bus from spine edge'),
        (r'xb_flit', 'crossbar launch'),
        (r'xb_out_', 'crossbar output'),
        (r'xb_ann_', 'allocator announcement'),
        (r'xb_grant_', 'allocator grant'),
        (r'xb_credit_', 'allocator credit'),
        (r'xb_link_up$', 'allocator link state'),
        (r'(core|ring)_clk$', 'clock'),
        (r'(core|ring)_rst_n$', 'reset'),
        (r'port_id\[', 'port number strap'),
        (r'ring_in_', 'ring in'),
        (r'ring_out_', 'ring out'),
        (r'scan_en$', 'scan enable'),
        (r'scan_(in|out)\[(\d+)\]', 'scan chain {2}'),
    ],
    'bannock_xbar': [
        (r'link(\d)_', 'link port {1}'),
        (r'row_eb_', 'row bus eastbound'),
        (r'row_wb_', 'row bus westbound'),
        (r'(core|ring)_clk$', 'clock'),
        (r'(core|ring)_rst_n$', 'reset'),
        (r'ring_in_', 'ring in'),
        (r'ring_out_', 'ring out'),
        (r'scan_en$', 'scan enable'),
        (r'scan_(in|out)\[(\d+)\]', 'scan chain {2}'),
    ],
}

TITLES = {
    'xbar_port': 'Partition pin order by edge',
    'bannock_xbar': 'Tile pin order by edge',
}

EDGE_NAMES = {'N': 'North', 'E': 'East', 'S': 'South', 'W': 'West'}


def interface_of(level, name):
    for pattern, label in INTERFACES[level]:
        match = re.match(pattern, name)
        if match:
            return label.format(*([match.group(0)] + list(match.groups())))
    return None


# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------

# Shape corners under each placement orientation of a pin
TURNS = {
    'N':  lambda x, y: (x, y),
    'S':  lambda x, y: (-x, -y),
    'E':  lambda x, y: (y, -x),
    'W':  lambda x, y: (-y, x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
}


def read_def(path):
    """Die box, units and signal pins of a DEF, in database units."""
    units = None
    die = None
    pins = []
    statement = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = int(words[3])
                elif words[:1] == ['DIEAREA']:
                    numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                    if len(numbers) != 4:
                        raise SystemExit(f'{path}: die area is not a rectangle')
                    die = tuple(numbers)
                elif words[:1] == ['PINS']:
                    inside = True
                continue
            if words[:2] == ['END', 'PINS']:
                break
            statement.extend(words)
            if words and words[-1] == ';':
                pin = read_pin(statement, path)
                if pin:
                    pins.append(pin)
                statement = []
    if units is None or die is None or not inside:
        raise SystemExit(f'{path}: no units, die area or PINS section')
    return units, die, pins


def read_pin(words, path):
    name = words[1]
    fields = ' '.join(words)
    use = re.search(r'\+ USE (\w+)', fields)
    if '+ SPECIAL' in fields or (use and use.group(1) in ('POWER', 'GROUND')):
        return None
    direction = re.search(r'\+ DIRECTION (\w+)', fields)
    shapes = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', fields)
    places = re.findall(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', fields)
    if not shapes or len(places) != 1 or len(re.findall(r'\+ PORT', fields)) > 1:
        raise SystemExit(f'{path}: pin {name} has no placed shape or more than one port')
    x, y, orient = int(places[0][0]), int(places[0][1]), places[0][2]
    if orient not in TURNS:
        raise SystemExit(f'{path}: pin {name} has orientation {orient}, which is not read')
    layers = sorted({shape[0] for shape in shapes})
    corners = []
    for shape in shapes:
        for corner_x, corner_y in ((shape[1], shape[2]), (shape[3], shape[4])):
            dx, dy = TURNS[orient](int(corner_x), int(corner_y))
            corners.append((x + dx, y + dy))
    box = (min(c[0] for c in corners), min(c[1] for c in corners),
           max(c[0] for c in corners), max(c[1] for c in corners))
    return {
        'name': name,
        'direction': direction.group(1).lower() if direction else 'unknown',
        'layer': ','.join(layers),
        'box': box,
    }


# ------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------

def microns(twice, units):
    """Text of a length given in half database units."""
    value = twice / (2.0 * units)
    return f'{value:.3f}' if twice % 2 == 0 else f'{value:.4f}'


def edge_of(box, die):
    if box[0] == die[0]:
        return 'W'
    if box[2] == die[2]:
        return 'E'
    if box[3] == die[3]:
        return 'N'
    if box[1] == die[1]:
        return 'S'
    return None


def pin_order(path, level):
    """Rows of the pin order, edge by edge, and the die size."""
    units, die, pins = read_def(path)
    rows = {edge: [] for edge in 'NESW'}
    faults = []
    for pin in pins:
        edge = edge_of(pin['box'], die)
        interface = interface_of(level, pin['name'])
        if edge is None:
            faults.append(f'{pin["name"]} lies on no die edge')
            continue
        if interface is None:
            faults.append(f'{pin["name"]} belongs to no known interface')
            continue
        box = pin['box']
        along = box[1] + box[3] if edge in 'EW' else box[0] + box[2]
        rows[edge].append((along, pin['name'], pin['direction'], pin['layer'], interface))
    if faults:
        for fault in faults:
            print(f'pin order: {fault}', file=sys.stderr)
        raise SystemExit(f'pin order: {len(faults)} pins could not be listed')
    size = (microns(2 * (die[2] - die[0]), units), microns(2 * (die[3] - die[1]), units))
    return size, {edge: sorted(rows[edge], key=natural_row) for edge in rows}, units


def natural_row(row):
    return (row[0], natural(row[1]))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def render(level, size, rows, units):
    count = sum(len(edge_rows) for edge_rows in rows.values())
    rule = '# ' + '-' * 66
    lines = [
        rule,
        f'# {level}.pins',
        f'# {TITLES[level]}',
        rule,
        '',
        f'# Generated by checks/pin_order.py from the placed DEF of {level}',
        '# (make pins).  Edit the floorplan script, never this file.',
        '# Positions are pin centres in um along the edge, from south to',
        '# north on E and W and from west to east on N and S.  Supply pins',
        '# are not listed.',
        '',
        f'design  {level}',
        f'die     {size[0]} {size[1]}',
        f'pins    {count}',
    ]
    for edge in 'NESW':
        lines += ['', f'# {EDGE_NAMES[edge]} edge, {len(rows[edge])} pins',
                  f'# {"edge":<4}  {"order":>5}  {"position":>9}  {"layer":<5}  {"dir":<6}  '
                  f'{"pin":<26}  interface']
        for order, (along, name, direction, layer, interface) in enumerate(rows[edge], 1):
            lines.append(f'{edge:<6}  {order:>5}  {microns(along, units):>9}  {layer:<5}  '
                         f'{direction:<6}  {name:<26}  {interface}')
    return '\n'.join(lines) + '\n'


def read_order(path):
    """Header values and pins of a pin order file."""
    header = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            words = line.split(None, 6)
            if words[0] in ('design', 'die', 'pins'):
                header[words[0]] = line.split()[1:]
                continue
            if len(words) != 7 or words[0] not in 'NESW':
                raise SystemExit(f'{path}:{number}: line not understood: {line}')
            edge, order, position, layer, direction, name, interface = words
            pins[name] = {'edge': edge, 'order': int(order), 'position': float(position),
                          'layer': layer, 'direction': direction, 'interface': interface}
    for key in ('design', 'die', 'pins'):
        if key not in header:
            raise SystemExit(f'{path}: no {key} line')
    if int(header['pins'][0]) != len(pins):
        raise SystemExit(f'{path}: {len(pins)} pins listed, {header["pins"][0]} counted')
    return header, pins


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def differences(old_pins, new_pins):
    found = []
    for name in sorted(set(old_pins) | set(new_pins), key=natural):
        old = old_pins.get(name)
        new = new_pins.get(name)
        if old is None:
            found.append(f'{name}: placed but not in the committed order')
        elif new is None:
            found.append(f'{name}: in the committed order but not placed')
        else:
            changed = [f'{key} {old[key]} -> {new[key]}' for key in
                       ('edge', 'position', 'layer', 'direction', 'interface')
                       if old[key] != new[key]]
            if changed:
                found.append(f'{name}: ' + ', '.join(changed))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('level', choices=sorted(INTERFACES))
    parser.add_argument('--write', metavar='FILE', help='write the pin order to FILE')
    parser.add_argument('--compare', metavar='FILE', help='compare with the committed FILE')
    arguments = parser.parse_args()

    size, rows, units = pin_order(arguments.def_file, arguments.level)
    text = render(arguments.level, size, rows, units)
    count = sum(len(edge_rows) for edge_rows in rows.values())
    if arguments.write:
        with open(arguments.write, 'w') as handle:
            handle.write(text)
        print(f'pin order: {count} pins of {arguments.level} written to {arguments.write}')
    if not arguments.compare:
        return 0

    with open(arguments.compare) as handle:
        committed = handle.read()
    if committed == text:
        print(f'pin order: PASS, {count} placed pins of {arguments.level} '
              f'match {arguments.compare}')
        return 0

    # The parsed lists name the pins that moved; the text also covers
    # the die and the notes.
    old_header, old_pins = read_order(arguments.compare)
    new_pins = {}
    for edge, edge_rows in rows.items():
        for order, (along, name, direction, layer, interface) in enumerate(edge_rows, 1):
            new_pins[name] = {'edge': edge, 'order': order, 'position': along / (2.0 * units),
                              'layer': layer, 'direction': direction, 'interface': interface}
    found = differences(old_pins, new_pins)
    if old_header.get('die') != list(size):
        found.insert(0, f'die {" x ".join(old_header.get("die", []))} -> {size[0]} x {size[1]}')
    if not found:
        found.append('text differs outside the pin rows')
    for line in found[:20]:
        print(f'pin order: {line}')
    if len(found) > 20:
        print(f'pin order: {len(found) - 20} more differences')
    print(f'pin order: FAIL, {arguments.level} differs from {arguments.compare} '
          f'({len(found)} differences)')
    return 1


if __name__ == '__main__':
    sys.exit(main())
