#!/usr/bin/env python3
"""Summarise the register clock arrivals written by scripts/clock_arrivals.tcl.

With one file: the arrivals' minimum, mean, maximum, spread and middle 98%, then the same once each trunk
line's registers are shifted to a common mean (what the repair stage's line balance can reach at best, since
it moves a line's registers together), and each line's count, mean and range.
With --estimate, a second file of the same registers from an earlier stage (the tree stage's estimate): the
routed arrival less the estimate, overall and by line.

Every line of each file must parse and both files must name the same registers; anything else is an error.
"""
import argparse
import collections
import sys


def read(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').rsplit(',', 7)
            if len(fields) != 8:
                sys.exit(f'clock_spread: {path}:{number}: expected 8 fields')
            register, gate, tap, arrival, x, y, depth, driver = fields
            try:
                rows[register] = (gate, tap, float(arrival), float(x), float(y), int(depth), driver)
            except ValueError:
                sys.exit(f'clock_spread: {path}:{number}: unreadable number')
    if not rows:
        sys.exit(f'clock_spread: {path}: no registers')
    return rows


def figures(values):
    values = sorted(values)
    count = len(values)
    low = values[count // 100]
    high = values[count - 1 - count // 100]
    return (f'min {values[0]:.3f} mean {sum(values) / count:.3f} max {values[-1]:.3f} '
            f'spread {values[-1] - values[0]:.3f} middle 98% {high - low:.3f} ns')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('arrivals')
    parser.add_argument('--estimate', help='arrivals of the same registers at an earlier stage')
    args = parser.parse_args()

    rows = read(args.arrivals)
    print(f'registers {len(rows)}: {figures([row[2] for row in rows.values()])}')
    by_line = collections.defaultdict(list)
    for register, row in rows.items():
        by_line[row[1] or '(no line)'].append(register)
    aligned = []
    for line, registers in by_line.items():
        mean = sum(rows[register][2] for register in registers) / len(registers)
        aligned += [rows[register][2] - mean for register in registers]
    print(f'each line at a common mean: {figures(aligned)}')
    for line in sorted(by_line):
        values = [rows[register][2] for register in by_line[line]]
        print(f'  {line}: {len(values)} registers, mean {sum(values) / len(values):.3f}, '
              f'range {max(values) - min(values):.3f} ns')

    if args.estimate:
        estimate = read(args.estimate)
        if set(estimate) != set(rows):
            sys.exit('clock_spread: the two files name different registers')
        lag = {register: rows[register][2] - estimate[register][2] for register in rows}
        print(f'arrival less estimate: {figures(lag.values())}')
        for line in sorted(by_line):
            values = [lag[register] for register in by_line[line]]
            print(f'  {line}: mean {sum(values) / len(values):+.3f}, range {max(values) - min(values):.3f} ns')


if __name__ == '__main__':
    main()
