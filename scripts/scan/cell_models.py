#!/usr/bin/env python3
"""Functional Verilog models of the ASAP7 standard cells, read from Liberty."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def open_liberty(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def read_cells(path):
    """Returns one dict per cell: pins with direction and function, ff, latch."""
    cells = []
    stack = []
    cell = None
    with open_liberty(path) as lines:
        for line in lines:
            group = GROUP.match(line)
            if group:
                kind, args = group.group(1), group.group(2).replace('"', '').strip()
                stack.append((kind, args))
                if kind == 'cell':
                    cell = {'name': args, 'pins': {}, 'ff': None, 'latch': None, 'icg': None}
                elif cell is not None and kind == 'pin' and len(stack) == 3:
                    cell['pins'][args] = {}
                elif cell is not None and kind in ('ff', 'latch') and len(stack) == 3:
                    cell[kind] = {'vars': [name.strip() for name in args.split(',')]}
                if '}' in line:
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                name, value = attribute.group(1), attribute.group(2).strip()
                path_kinds = [kind for kind, _ in stack]
                if len(stack) == 2 and name == 'clock_gating_integrated_cell':
                    cell['icg'] = value
                elif len(stack) == 3 and path_kinds[2] == 'pin':
                    cell['pins'][stack[2][1]][name] = value
                elif len(stack) == 3 and path_kinds[2] in ('ff', 'latch'):
                    cell[path_kinds[2]][name] = value
            closes = line.count('}') - line.count('{')
            for _ in range(max(closes, 0)):
                kind, _ = stack.pop()
                if kind == 'cell' and cell is not None:
                    cells.append(cell)
                    cell = None
    return cells


def expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    if text.strip() in ('0', '1'):
        return "1'b" + text.strip()
    return text


def clock_edge(clocked_on):
    name = clocked_on.replace('(', '').replace(')', '').strip()
    if name.startswith('!'):
        return 'negedge ' + name[1:].strip()
    return 'posedge ' + name


def model(cell):
    """Verilog text of one cell, or None with the reason when it is not modelled."""
    pins = cell['pins']
    inputs = [name for name, pin in pins.items() if pin.get('direction') == 'input']
    outputs = [name for name, pin in pins.items() if pin.get('direction') == 'output']
    body = []

    if cell['icg']:
        if cell['icg'] != 'latch_posedge_precontrol' or set(inputs) != {'CLK', 'ENA', 'SE'}:
            return None, 'clock gate style ' + cell['icg']
        # The enable latch is transparent while CLK is low, and the output
        # is the clock ANDed with the latch, as in the cell's state table.
        body.append('  reg enable_latch;')
        body.append('  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;')
        body.append('  assign GCLK = CLK & enable_latch;')
    else:
        if cell['ff']:
            ff = cell['ff']
            if 'clear' in ff or 'preset' in ff:
                return None, 'flop with clear or preset'
            state, inverse = ff['vars']
            body.append(f'  reg {state};')
            body.append(f'  wire {inverse} = ~{state};')
            body.append(f'  always @({clock_edge(ff["clocked_on"])}) {state} <= {expression(ff["next_state"])};')
        if cell['latch']:
            latch = cell['latch']
            if 'clear' in latch or 'preset' in latch:
                return None, 'latch with clear or preset'
            state, inverse = latch['vars']
            body.append(f'  reg {state};')
            body.append(f'  wire {inverse} = ~{state};')
            body.append(f'  always @* if ({expression(latch["enable"])}) {state} <= {expression(latch["data_in"])};')
        for name in outputs:
            function = pins[name].get('function')
            if function is None:
                return None, f'no function on {name}'
            body.append(f'  assign {name} = {expression(function)};')

    ports = ', '.join([f'input {name}' for name in inputs] + [f'output {name}' for name in outputs])
    return f'module {cell["name"]} ({ports});\n' + '\n'.join(body) + '\nendmodule\n', None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', required=True)
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()

    written = 0
    skipped = []
    seen = set()
    with open(options.output, 'w') as output:
        output.write('// Functional models from Liberty, zero delay\n')
        for path in options.liberty:
            for cell in read_cells(path):
                if cell['name'] in seen:
                    continue
                seen.add(cell['name'])
                text, reason = model(cell)
                if text is None:
                    skipped.append(f'{cell["name"]} ({reason})')
                    continue
                output.write('\n' + text)
                written += 1
    print(f'cell models: {written} written, {len(skipped)} skipped')
    for entry in skipped:
        print(f'  skipped {entry}')
    return 0 if written else 1


if __name__ == '__main__':
    sys.exit(main())
