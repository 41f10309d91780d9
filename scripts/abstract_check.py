#!/usr/bin/env python3
import argparse
import math
import re
import sys


def liberty_ports(path):
    """Signal ports of the view's cell as (name, direction, width or None)."""
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r'type \("([^"]+)"\) \{(.*?)\}', text, re.S):
        low = int(re.search(r'bit_to : (\d+);', body).group(1))
        high = int(re.search(r'bit_from : (\d+);', body).group(1))
        widths[name] = (high, low)
    ports = []
    for kind, name, direction in re.findall(
            r'^\s*(pin|bus)\("([^"]+)"\) \{\n(?:\s*bus_type : \S+;\n)?\s*direction : (\w+);', text, re.M):
        if '[' in name or name in ('VDD', 'VSS'):
            continue
        ports.append((name, direction, widths[name] if kind == 'bus' else None))
    if not ports:
        sys.exit(f'abstract: no ports found in {path}')
    return ports


def write_top(lib, out):
    ports = liberty_ports(lib)
    lines = ['module marimba_top (' + ', '.join(name for name, _, _ in ports) + ');']
    for name, direction, width in ports:
        size = f' [{width[0]}:{width[1]}]' if width else ''
        lines.append(f'  {direction}{size} {name};')
    connections = ',\n    '.join(f'.{name}({name})' for name, _, _ in ports)
    lines += [f'  marimba_rlm u_block (\n    {connections}\n  );', 'endmodule', '']
    open(out, 'w').write('\n'.join(lines))


# A spoiled view has every clock-to-output arc of one port moved by the
# given amount, which the comparison must catch.
def spoil(lib, out, port, shift):
    text = open(lib).read()
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        sys.exit(f'abstract: {port} not in {lib}')
    end = text.find('\n    pin(', start + 1)
    block = text[start:end]

    def moved(match):
        values = [float(value) + shift for value in match.group(2).split(',')]
        return match.group(1) + ','.join(f'{value:.5f}' for value in values) + '"'

    spoiled, count = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\n(?:\s*index_1\("[^"]*"\);\n)?\s*values\(")([^"]*)"',
                             moved, block)
    if not count:
        sys.exit(f'abstract: {port} has no delay arc in {lib}')
    open(out, 'w').write(text[:start] + spoiled + text[end:])
    print(f'abstract: moved {count} delay tables of {port} by {shift} ps in {out}')


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'abstract: {path}:{number}: unparsed line: {line.strip()}')
        values = []
        for field in fields[1:]:
            value = float(field)
            values.append(None if math.isinf(value) or abs(value) >= 1e29 else value)
        slacks[fields[0]] = values
    if not slacks:
        sys.exit(f'abstract: {path} is empty')
    return slacks


def compare(pairs, tolerance):
    worst = (0.0, '', '', '')
    failures = []
    for name, flat_path, top_path in pairs:
        flat = read_slacks(flat_path)
        top = read_slacks(top_path)
        if set(flat) != set(top):
            failures.append(f'{name}: ports differ: {sorted(set(flat) ^ set(top))[:5]}')
            continue
        largest = {'setup': (0.0, ''), 'hold': (0.0, '')}
        timed = 0
        for port in sorted(flat):
            for index, check in enumerate(('setup', 'hold')):
                flat_slack = flat[port][index]
                top_slack = top[port][index]
                if (flat_slack is None) != (top_slack is None):
                    failures.append(f'{name}: {port} {check} is timed on one side only '
                                    f'(flat {flat_slack}, view {top_slack})')
                    continue
                if flat_slack is None:
                    continue
                timed += 1
                difference = top_slack - flat_slack
                if abs(difference) > abs(largest[check][0]):
                    largest[check] = (difference, port)
                if abs(difference) > abs(worst[0]):
                    worst = (difference, name, port, check)
                if abs(difference) > tolerance:
                    failures.append(f'{name}: {port} {check} slack {top_slack:.1f} ps on the view, '
                                    f'{flat_slack:.1f} ps flat')
        if not timed:
            failures.append(f'{name}: no port is timed')
        print(f'{name}: {timed} port checks, largest difference setup {largest["setup"][0]:+.1f} ps '
              f'({largest["setup"][1]}), hold {largest["hold"][0]:+.1f} ps ({largest["hold"][1]})')
    print(f'largest difference {worst[0]:+.1f} ps ({worst[1]} {worst[2]} {worst[3]}), '
          f'tolerance {tolerance} ps')
    for failure in failures:
        print('FAIL ' + failure)
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    top = commands.add_parser('top')
    top.add_argument('lib')
    top.add_argument('out')
    spoiled = commands.add_parser('spoil')
    spoiled.add_argument('lib')
    spoiled.add_argument('out')
    spoiled.add_argument('--port', required=True)
    spoiled.add_argument('--shift', type=float, required=True)
    compared = commands.add_parser('compare')
    compared.add_argument('--tolerance', type=float, required=True)
    compared.add_argument('views', nargs='+', help='NAME=FLAT,VIEW')
    args = parser.parse_args()
    if args.command == 'top':
        write_top(args.lib, args.out)
    elif args.command == 'spoil':
        spoil(args.lib, args.out, args.port, args.shift)
    else:
        pairs = []
        for view in args.views:
            name, files = view.split('=')
            pairs.append((name, *files.split(',')))
        if not compare(pairs, args.tolerance):
            print('abstract check FAIL')
            sys.exit(1)
        print('abstract check PASS')


if __name__ == '__main__':
    main()
