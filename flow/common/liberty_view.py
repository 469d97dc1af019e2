#!/usr/bin/env python3
"""Give a partition's timing model the input checks timed with the derates, and state its input slew.

OpenSTA's write_timing_model gives each input one scalar setup and one scalar hold constraint per data edge,
computed without the session's timing derates. The parent times a partition's check arcs underated, so the
derates inside the partition would be lost. The view session times each input's checks itself, with the
derates, hold at an ideal input edge and setup at the stated input slew, and writes them one per line:
"PORT setup|hold rise|fall VALUE" in ns, or "none" where the input reaches no register check. This script
puts those values in place of the model's setup, recovery, hold and removal constraints, and states the
input slew on each such input as its max_transition, so that the parent holds its nets to that slew.

It fails on a line it cannot read, on a model constraint without a timed value or a timed value without a
constraint, and on a constraint that is not one scalar value.
"""

import argparse
import re
import sys

PIN = re.compile(r'pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r'timing\(\)\s*\{')
TYPE = re.compile(r'timing_type\s*:\s*(\w+)\s*;')
VALUE = re.compile(r'(rise|fall)(_constraint\(scalar\)\s*\{\s*values\(")([-0-9.eE+]+)("\)\s*;\s*\})')
DIRECTION = re.compile(r'direction\s*:\s*(\w+)\s*;')
CHECKS = {'setup_rising': 'setup', 'recovery_rising': 'setup', 'hold_rising': 'hold', 'removal_rising': 'hold'}


def block_end(text, start):
    """Give the index after the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f'liberty_view: unbalanced braces after offset {start}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--model', required=True, help='Liberty written by write_timing_model')
    parser.add_argument('--checks', required=True, help='lines "PORT setup|hold rise|fall VALUE|none"')
    parser.add_argument('--input-slew', required=True, type=float, help='stated input slew in ns')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    timed = {}
    with open(args.checks) as stream:
        for number, line in enumerate(stream, 1):
            match = re.fullmatch(r'(\S+) (setup|hold) (rise|fall) (-?\d+\.\d+|none)', line.rstrip('\n'))
            if not match:
                raise SystemExit(f'liberty_view: {args.checks} line {number} not understood: {line.rstrip()}')
            port, check, edge, value = match.groups()
            timed.setdefault(port, {})[(check, edge)] = None if value == 'none' else float(value)
    if not timed:
        raise SystemExit(f'liberty_view: {args.checks} holds no check')

    text = open(args.model).read()
    out = []
    last = 0
    replaced = 0
    stated = 0
    for match in PIN.finditer(text):
        name = match.group(1)
        start, end = match.start(), block_end(text, match.start())
        block = text[start:end]
        direction = DIRECTION.search(block)
        if not direction:
            raise SystemExit(f'liberty_view: pin {name} has no direction')
        if direction.group(1) != 'input' or name not in timed:
            if direction.group(1) == 'input' and any(CHECKS.get(kind) for kind in TYPE.findall(block)):
                raise SystemExit(f'liberty_view: input {name} has checks in the model and none timed')
            continue
        used = set()

        def replace_group(group):
            nonlocal replaced
            kind = TYPE.search(group)
            if not kind:
                raise SystemExit(f'liberty_view: a timing group of {name} without timing_type')
            check = CHECKS.get(kind.group(1))
            if check is None:
                return group
            if 'constraint(' in VALUE.sub('', group):
                raise SystemExit(f'liberty_view: {name} {kind.group(1)} has a constraint that is not one scalar value')

            def value(found):
                nonlocal replaced
                edge = found.group(1)
                figure = timed[name].get((check, edge))
                if figure is None:
                    raise SystemExit(f'liberty_view: {name} {kind.group(1)} {edge} has no timed {check} value')
                used.add((check, edge))
                replaced += 1
                return f'{edge}{found.group(2)}{figure:.5f}{found.group(4)}'
            return VALUE.sub(value, group)

        pieces = []
        cursor = 0
        for timing in TIMING.finditer(block):
            group_end = block_end(block, timing.start())
            pieces.append(block[cursor:timing.start()])
            pieces.append(replace_group(block[timing.start():group_end]))
            cursor = group_end
        pieces.append(block[cursor:])
        block = ''.join(pieces)
        extra = [key for key, figure in timed[name].items() if figure is not None and key not in used]
        if extra:
            raise SystemExit(f'liberty_view: {name} has timed {" ".join(" ".join(key) for key in extra)} '
                             f'and no such constraint in the model')
        if 'max_transition' in block:
            raise SystemExit(f'liberty_view: pin {name} already has a max_transition')
        block = DIRECTION.sub(lambda m: f'{m.group(0)}\n      max_transition : {args.input_slew:.4f};', block, count=1)
        stated += 1
        timed[name]['seen'] = 0.0
        out.append(text[last:start])
        out.append(block)
        last = end
    out.append(text[last:])

    missing = sorted(port for port, checks in timed.items() if 'seen' not in checks)
    if missing:
        raise SystemExit(f'liberty_view: timed inputs not in the model: {" ".join(missing[:5])}')
    with open(args.out, 'w') as stream:
        stream.write(''.join(out))
    print(f'liberty_view: {args.out}: {replaced} check constraints timed with derates, '
          f'{stated} inputs held to {args.input_slew} ns')


if __name__ == '__main__':
    sys.exit(main())
