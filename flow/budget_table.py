#!/usr/bin/env python3
# ------------------------------------------------------------------
# budget_table.py
# Partition port budgets for the hand-off package
# ------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

# ------------------------------------------------------------------
# Port delays of one mode
# ------------------------------------------------------------------

VARIABLE = re.compile(r'^set\s+(\w+)\s+(.*)$')
DELAY = re.compile(r'^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([\d.]+)\s+(.*)$')
# A delay from the clock's source, for a port under a bound that
# ignores clock latency
SOURCE_DELAY = re.compile(r'^set_(input|output)_delay\s+-clock\s+(\w+)\s+-(max|min)\s+([\d.]+)\s+(.*)$')
BOUND = re.compile(r'^set_max_delay\s+\$?(\S+)\s.*-ignore_clock_latency\s.*-from\s+(\[get_ports\s+.*\])\s*$')
PORTS = re.compile(r'^\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]$')


def ports_of(target, variables, path, number):
    target = target.strip()
    if target.startswith('$'):
        target = variables.get(target[1:], '')
    match = PORTS.match(target)
    if not match:
        raise SystemExit(f'{path}:{number}: port list not understood: {target}')
    return ' '.join((match.group(1) or match.group(2)).split())


def read_delays(path):
    """Clock periods, setup uncertainty and port delays (ps) of one mode."""
    variables = {}
    periods = {}
    uncertainty = 0.0
    delays = {}
    bounds = {}
    loads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            match = DELAY.match(line)
            if match:
                direction, clock_variable, side, value, target = match.groups()
                clock = variables.get(clock_variable, '')
                clock_match = re.search(r'at_mean_arrival\s+(\w+)', clock)
                if not clock_match:
                    raise SystemExit(f'{path}:{number}: clock not understood: {clock}')
                key = (ports_of(target, variables, path, number), direction, clock_match.group(1))
                delays.setdefault(key, {})[side] = float(value)
                continue
            match = SOURCE_DELAY.match(line)
            if match:
                direction, clock, side, value, target = match.groups()
                key = (ports_of(target, variables, path, number), direction, clock)
                delays.setdefault(key, {})[side] = float(value)
                continue
            if line.startswith(('set_input_delay', 'set_output_delay')):
                raise SystemExit(f'{path}:{number}: port delay not understood: {line}')
            match = BOUND.match(line)
            if match:
                value = variables.get(match.group(1), match.group(1))
                for port in ports_of(match.group(2), variables, path, number).split():
                    bounds[port] = float(value)
                continue
            match = re.match(r'^set_load\s+([\d.]+)\s+(.*)$', line)
            if match:
                target = match.group(2).strip()
                ports = 'all outputs' if target == '[all_outputs]' else ports_of(target, variables, path, number)
                loads.append(f'load {match.group(1)} fF on {ports}')
                continue
            match = re.match(r'^set_driving_cell\s+-lib_cell\s+(\S+).*\[all_inputs\]', line)
            if match:
                loads.append(f'driver {match.group(1)} on all inputs')
                continue
            match = re.match(r'^create_clock\s+-name\s+(\w+)\s+-period\s+\$?(\S+)', line)
            if match:
                period = match.group(2)
                periods[match.group(1)] = float(variables.get(period, period))
                continue
            match = re.match(r'^set_clock_uncertainty\s+-setup\s+([\d.]+)', line)
            if match:
                uncertainty = float(match.group(1))
                continue
            match = VARIABLE.match(line)
            if match:
                variables[match.group(1)] = match.group(2).strip()
    if not delays:
        raise SystemExit(f'{path}: no port delays')
    return periods, uncertainty, delays, bounds, loads


def delay_table(path):
    periods, uncertainty, delays, bounds, loads = read_delays(path)
    lines = [f'{"dir":<6}  {"clock":<8}  {"outside":>7}  {"min":>5}  {"inside":>7}  ports']
    for (ports, direction, clock), sides in delays.items():
        if 'max' not in sides or 'min' not in sides:
            raise SystemExit(f'{path}: {ports} lacks a maximum or a minimum delay')
        # A port under a bound that ignores clock latency keeps the bound
        # less the delay outside, counted from the clock's source.
        bound = {bounds[port] for port in ports.split() if port in bounds}
        if len(bound) > 1:
            raise SystemExit(f'{path}: {ports} lie under different bounds')
        if bound:
            inside = bound.pop() - sides['max']
            ports = f'{ports} (bound {inside + sides["max"]:g} ps from the clock source)'
        else:
            inside = periods[clock] - uncertainty - sides['max']
        lines.append(f'{direction:<6}  {clock:<8}  {sides["max"]:>7.1f}  '
                     f'{sides["min"]:>5.0f}  {inside:>7.1f}  {ports}')
    clocks = ', '.join(f'{clock} {period:g} ps' for clock, period in periods.items())
    return clocks, uncertainty, lines + [''] + loads


# ------------------------------------------------------------------
# Sign-off port table
# ------------------------------------------------------------------

def signoff_table(path):
    with open(path, 'rb') as handle:
        settings = tomllib.load(handle)
    entries = settings.get('timing', {}).get('port', [])
    if not entries:
        raise SystemExit(f'{path}: no [[timing.port]] table')
    lines = [f'{"name":<18}  {"modes":<10}  {"input (ns)":<12}  {"output (ns)":<12}  '
             f'{"driver":<20}  load (fF)']

    def pair(values):
        return f'{values[0]:g} to {values[1]:g}' if values else '-'

    for entry in entries:
        lines.append(f'{entry["name"]:<18}  {",".join(entry.get("modes", ["all"])):<10}  '
                     f'{pair(entry.get("input_ns")):<12}  {pair(entry.get("output_ns")):<12}  '
                     f'{entry.get("driver", "-"):<20}  {entry.get("load_ff", "-")}')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--signoff', required=True, help='sign-off configuration of the level')
    parser.add_argument('sdc', nargs='+', help='constraints of each mode')
    arguments = parser.parse_args()

    rule = '# ' + '-' * 66
    lines = [rule, f'# {arguments.level}.budgets', '# Partition port budgets as the tile reads them', rule,
             '',
             f'# Generated by flow/budget_table.py from {" and ".join(arguments.sdc)}',
             f'# and the [[timing.port]] table of {arguments.signoff}.',
             '# Outside is the delay that the tile may spend beyond the pin, inside',
             '# what the partition keeps (period less setup uncertainty less outside).',
             '# Every delay counts from the mean clock arrival at the partition\'s',
             '# own registers, and the tile checks each instance against the',
             '# func table (make check-port-budgets).']
    for path in arguments.sdc:
        mode = path.rsplit('/', 1)[-1].split('.')[-2]
        clocks, uncertainty, table = delay_table(path)
        lines += ['', f'# Mode {mode}: {clocks}, setup uncertainty {uncertainty:g} ps; delays in ps', '']
        lines += table
    lines += ['', '# Sign-off port table: delay ranges outside each pin, drivers and loads', '']
    lines += signoff_table(arguments.signoff)
    sys.stdout.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
