#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

from netlist import Netlist

CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--limit', type=float, default=28.0)
    parser.add_argument('netlists', nargs='+', metavar='LABEL=NETLIST')
    arguments = parser.parse_args()

    # Standard cells count; taps, fillers, decaps, register files and
    # partitions do not.
    failed = 0
    for item in arguments.netlists:
        label, _, path = item.partition('=')
        flavours = {'R': 0, 'L': 0, 'SL': 0}
        for master in Netlist(path).cells.values():
            match = CELL.match(master)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] += 1
        cells = sum(flavours.values())
        share = 100.0 * flavours['SL'] / cells if cells else 100.0
        verdict = 'PASS' if cells and share <= arguments.limit else 'FAIL'
        failed += verdict == 'FAIL'
        print(f'{verdict} slvt {label:22s} {flavours["SL"]:7d} SLVT of {cells:7d} cells  {share:5.1f}%  '
              f'(RVT {flavours["R"]}, LVT {flavours["L"]}, limit {arguments.limit:g}%)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
