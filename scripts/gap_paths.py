#!/usr/bin/env python3
"""Classify the setup paths of a timing report by start and end unit, logic
depth, wire and clock offset.

Input: the JSON of OpenSTA's 'report_checks -format json' (one path per
endpoint). Output: one line per path and a summary per class, as
reStructuredText tables, on stdout. Used for the gap report of the 111 MHz
grade (runs/gap-111.rst), which names the generating command.

Exits non-zero on an empty or unreadable report, so that a missing input is
never read as a clean one.
"""
import json
import sys
from collections import defaultdict


def unit(pin):
    """First hierarchy level of a pin's instance, or 'port' for a top port."""
    if '/' not in pin:
        return 'port:' + pin.split('[')[0]
    inst = pin.rsplit('/', 1)[0]
    head = inst.split('.')[0]
    return head if '.' in inst else 'top'


def signal(pin):
    """Register or port name without its bit and the synthesis suffix."""
    if '/' not in pin:
        return pin.split('[')[0]
    inst = pin.rsplit('/', 1)[0]
    return inst.split('[')[0].split('$')[0]


def classify(check):
    path = check['source_path']
    start_clk = check['source_clock_path'][-1]['arrival'] if check.get('source_clock_path') else 0.0
    end_clk = check['target_clock_path'][-1]['arrival'] if check.get('target_clock_path') else 0.0
    depth = 0
    wire = 0.0
    cell = 0.0
    length = 0.0
    buffers = 0
    buffer_delay = 0.0
    prev = None
    for point in path:
        pin = point['pin']
        if prev is not None:
            step = point['arrival'] - prev['arrival']
            # An output pin ends a cell arc, an input pin a wire.
            if point.get('capacitance') is not None:
                depth += 1
                cell += step
                if point.get('cell', '').startswith('sg13g2_buf'):
                    buffers += 1
                    buffer_delay += step
            else:
                wire += step
                if 'x' in point and 'x' in prev:
                    length += abs(point['x'] - prev['x']) + abs(point['y'] - prev['y'])
        prev = point
    return {
        'slack': check['slack'] * 1e9,
        'start': check['startpoint'],
        'end': check['endpoint'],
        'from': unit(check['startpoint']),
        'to': unit(check['endpoint']),
        'clocks': f"{check.get('source_clock', '-')}>{check.get('target_clock', '-')}",
        'depth': depth,
        'cell': cell * 1e9,
        'buffers': buffers,
        'buffer_delay': buffer_delay * 1e9,
        'wire': wire * 1e9,
        'length_um': length * 1e6,
        'offset': (end_clk - start_clk) * 1e9,
        'sig_from': signal(check['startpoint']),
        'sig_to': signal(check['endpoint']),
    }


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: gap_paths.py REPORT.json [slack_limit_ns]')
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
    try:
        data = json.load(open(sys.argv[1]))
    except (OSError, ValueError) as error:
        sys.exit(f'FAIL gap-paths: cannot read {sys.argv[1]}: {error}')
    checks = data.get('checks', [])
    if not checks:
        sys.exit(f'FAIL gap-paths: no path in {sys.argv[1]}')
    rows = [classify(c) for c in checks if c['slack'] * 1e9 < limit]
    classes = defaultdict(list)
    for r in rows:
        classes[(r['clocks'], r['from'], r['sig_from'], r['to'], r['sig_to'])].append(r)
    print(f'{len(rows)} endpoints with setup slack under {limit} ns in {sys.argv[1].rsplit("/", 1)[-1]}\n')
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - clocks\n     - from\n     - to\n     - endpoints\n     - worst ns\n     - depth\n     - buffers (ns)\n     - cells ns\n     - wire ns\n     - wire um\n     - clock offset ns')
    for key, members in sorted(classes.items(), key=lambda kv: min(m['slack'] for m in kv[1])):
        worst = min(members, key=lambda m: m['slack'])
        print(f"   * - {key[0]}\n     - {key[1]} ``{key[2]}``\n     - {key[3]} ``{key[4]}``\n     - {len(members)}\n"
              f"     - {worst['slack']:+.3f}\n     - {worst['depth']}\n     - {worst['buffers']} ({worst['buffer_delay']:.2f})\n     - {worst['cell']:.2f}\n     - {worst['wire']:.2f}\n"
              f"     - {worst['length_um']:.0f}\n     - {worst['offset']:+.3f}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
