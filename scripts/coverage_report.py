#!/usr/bin/env python3
"""Line coverage of the RTL per unit, from an lcov file written by verilator_coverage.
Relative source paths are taken from the repository root, where Verilator ran.

usage: coverage_report.py LINES.info RTL_LIST [--min PERCENT]
Fails when a file of the RTL list that holds procedural code or assignments has no record, when a record cannot be
parsed, or when the total is below the minimum (90 by default).
"""
import argparse
import os
import re
import sys


def rtl_files(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    files = []
    for line in open(path):
        line = line.split('#')[0].strip()
        if line.endswith('.sv') or line.endswith('.v'):
            files.append(os.path.normpath(os.path.join(root, line)))
    return root, files


def read_info(path, root):
    lines = {}
    current = None
    for number, text in enumerate(open(path), 1):
        text = text.strip()
        if text.startswith('SF:'):
            current = os.path.normpath(os.path.join(root, text[3:]))
            lines.setdefault(current, {})
        elif text.startswith('DA:'):
            match = re.fullmatch(r'DA:(\d+),(\d+)(,.*)?', text)
            if not match or current is None:
                sys.exit(f'coverage: cannot parse line {number}: {text}')
            line, hits = int(match.group(1)), int(match.group(2))
            lines[current][line] = max(lines[current].get(line, 0), hits)
        elif text == 'end_of_record':
            current = None
        elif text and not re.match(r'(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):', text):
            sys.exit(f'coverage: cannot parse line {number}: {text}')
    return lines


def unit_of(root, path):
    relative = os.path.relpath(path, os.path.join(root, 'rtl'))
    head = relative.split(os.sep)[0]
    return head[:-3] if head.endswith('.sv') else head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('info')
    parser.add_argument('rtl_list')
    parser.add_argument('--min', type=float, default=90.0)
    args = parser.parse_args()

    root, files = rtl_files(args.rtl_list)
    lines = read_info(args.info, root)
    # a file without procedural code or assignments has no line to cover
    missing = []
    for f in files:
        if f not in lines:
            code = re.sub(r'//.*', '', open(f).read())
            if re.search(r'\b(always\w*|assign|initial)\b', code):
                missing.append(f)
            else:
                print(f'coverage: {os.path.relpath(f, root)} has no line to cover')
    units = {}
    for f in files:
        if f not in lines:
            continue
        hit = sum(1 for h in lines[f].values() if h > 0)
        total = len(lines[f])
        unit = units.setdefault(unit_of(root, f), [0, 0])
        unit[0] += hit
        unit[1] += total

    print(f'{"unit":24} {"lines":>7} {"hit":>7} {"cover":>7}')
    below = []
    for name in sorted(units):
        hit, total = units[name]
        share = 100.0 * hit / total if total else 0.0
        print(f'{name:24} {total:7} {hit:7} {share:6.1f}%')
        if share < args.min:
            below.append(name)
    hit = sum(u[0] for u in units.values())
    total = sum(u[1] for u in units.values())
    share = 100.0 * hit / total if total else 0.0
    print(f'{"total":24} {total:7} {hit:7} {share:6.1f}%')
    if below:
        print(f'coverage: units below {args.min:.0f}%: {", ".join(below)}')
    for f in missing:
        print(f'coverage: no record for {os.path.relpath(f, root)}')
    if missing or total == 0 or share < args.min:
        print(f'coverage: FAIL, total {share:.1f}% against {args.min:.0f}%')
        return 1
    print(f'coverage: pass, total {share:.1f}%')
    return 0


if __name__ == '__main__':
    sys.exit(main())
