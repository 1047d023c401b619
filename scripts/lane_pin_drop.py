#!/usr/bin/env python3
import csv
import re
import sys

LIMIT_PCT = 1.7
SUPPLY_V = 0.7


def worst_pin_drop(path, net):
    # Lane pin nodes are named after the lane instance with a pin number.
    pin_node = re.compile(r'^(g_lane\d+\.)?u_lane\d+_\d+$')
    worst = None
    pins = 0
    with open(path, newline='') as handle:
        rows = csv.DictReader(handle)
        for field in ('Instance', 'Voltage'):
            if field not in (rows.fieldnames or []):
                sys.exit(f'lane pin drop: FAIL, {path} has no {field} column')
        for row in rows:
            if not pin_node.match(row['Instance']):
                continue
            pins += 1
            volts = float(row['Voltage'])
            drop = SUPPLY_V - volts if net == 'VDD' else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row['Instance'], row['X location'], row['Y location'])
    if worst is None:
        sys.exit(f'lane pin drop: FAIL, no lane pin node in {path}')
    return pins, worst


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: lane_pin_drop.py SIGNOFF_OUT')
    failed = False
    for net in ('VDD', 'VSS'):
        path = f'{sys.argv[1]}/ir/{net}.voltage.csv'
        try:
            pins, (drop, name, x, y) = worst_pin_drop(path, net)
        except OSError as error:
            sys.exit(f'lane pin drop: FAIL, {error}')
        percent = 100 * drop / SUPPLY_V
        verdict = 'PASS' if percent <= LIMIT_PCT else 'FAIL'
        failed |= verdict == 'FAIL'
        print(f'{net}: {pins} lane pin nodes, worst {drop * 1000:.1f} mV ({percent:.2f}%) '
              f'at {name} ({x}, {y}), limit {LIMIT_PCT}%  {verdict}')
    print('lane pin drop:', 'FAIL' if failed else 'PASS')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
