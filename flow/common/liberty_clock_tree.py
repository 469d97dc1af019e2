#!/usr/bin/env python3
"""Put measured clock insertion delays into a timing model's clock tree paths.

write_timing_model writes each clock tree path as the delay to the pin of the sink with the earliest or
latest latency, so the insertion delay inside a macro sink (a partition) is left out. The views session
measures the latencies with the macros' own insertion, and this script puts them in place of the four
values of the clock pin's min_clock_tree_path and max_clock_tree_path arcs. It fails unless each of the
four is found exactly once as one scalar value.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib', required=True, help='Liberty file, rewritten in place')
    parser.add_argument('--pin', required=True, help='clock pin')
    for kind in ('min', 'max'):
        for edge in ('rise', 'fall'):
            parser.add_argument(f'--{kind}-{edge}', required=True, type=float, help='ns')
    args = parser.parse_args()

    text = open(args.lib).read()
    match = re.search(r'pin\("' + re.escape(args.pin) + r'"\)\s*\{', text)
    if not match:
        raise SystemExit(f'liberty_clock_tree: no pin {args.pin} in {args.lib}')
    depth = 0
    for end in range(text.index('{', match.start()), len(text)):
        depth += {'{': 1, '}': -1}.get(text[end], 0)
        if depth == 0:
            break
    block = text[match.start():end + 1]

    for kind in ('min', 'max'):
        groups = [found for found in re.finditer(r'timing\(\)\s*\{[^{}]*timing_type\s*:\s*' + kind +
                                                  r'_clock_tree_path\s*;(?:[^{}]*\{[^{}]*\})*[^{}]*\}', block)]
        if len(groups) != 1:
            raise SystemExit(f'liberty_clock_tree: {len(groups)} {kind}_clock_tree_path arcs on {args.pin}')
        group = groups[0].group(0)
        for edge in ('rise', 'fall'):
            value = getattr(args, f'{kind}_{edge}')
            pattern = r'(cell_' + edge + r'\(scalar\)\s*\{\s*values\(")([-0-9.eE+]+)("\))'
            if len(re.findall(pattern, group)) != 1:
                raise SystemExit(f'liberty_clock_tree: no single scalar cell_{edge} in {kind}_clock_tree_path')
            old = re.search(pattern, group).group(2)
            group = re.sub(pattern, lambda m: f'{m.group(1)}{value:.5f}{m.group(3)}', group)
            print(f'liberty_clock_tree: {args.pin} {kind}_clock_tree_path {edge} {value:.5f} ns (model {old} ns)')
        block = block[:groups[0].start()] + group + block[groups[0].end():]

    text = text[:match.start()] + block + text[end + 1:]
    with open(args.lib, 'w') as stream:
        stream.write(text)


if __name__ == '__main__':
    sys.exit(main())
