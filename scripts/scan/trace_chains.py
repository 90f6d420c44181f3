#!/usr/bin/env python3
"""Traces every scan chain of a netlist from scan_in to scan_out."""

import argparse
import json
import re
import sys

NON_INVERTING = re.compile(r'^(BUF|HB|CKBUF)')
INVERTING = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDF')
MAX_LENGTH = 1000


class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = data['ports']
        self.cells = data['cells']
        self.loads = {}
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info['bits']):
                if info['direction'] == 'output':
                    self.port_of_bit.setdefault(bit, []).append((port, index))
        for cell_name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                if directions.get(pin, 'input') != 'input':
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
        self.scan_flops = {name for name, cell in self.cells.items() if SCAN_FLOP.match(cell['type'])}


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, design):
        self.modules = {name: Module(name, data) for name, data in design['modules'].items()
                        if data.get('cells') is not None and 'blackbox' not in data.get('attributes', {})}
        self.memo = {}
        self.chained = {name: set() for name in self.modules}

    def sinks(self, module, bit):
        """Follows a net through buffers and inverters to its scan sinks."""
        found = []
        queue = [(bit, 0)]
        visited = set()
        while queue:
            net, parity = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for port, index in module.port_of_bit.get(net, []):
                if port == 'scan_out':
                    found.append(('port', port, index, parity))
            for cell_name, pin, index in module.loads.get(net, []):
                cell = module.cells[cell_name]
                kind = cell['type']
                if SCAN_FLOP.match(kind):
                    if pin == 'SI':
                        found.append(('flop', cell_name, 0, parity))
                elif kind in self.modules:
                    if pin == 'scan_in':
                        found.append(('instance', cell_name, (pin, index), parity))
                elif NON_INVERTING.match(kind) or INVERTING.match(kind):
                    step = 1 if INVERTING.match(kind) else 0
                    for out_pin, out_bits in cell['connections'].items():
                        if cell['port_directions'].get(out_pin) == 'output':
                            queue.append((out_bits[0], parity ^ step))
        return found

    def walk(self, module_name, port, index):
        """Walks a chain from input port bit of a module to an output port bit.
        Returns (output port, output index, flops, inversions)."""
        key = (module_name, port, index)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        bit = module.ports[port]['bits'][index]
        flops = 0
        inversions = 0
        where = f'{module_name}.{port}[{index}]'
        while True:
            found = [sink for sink in self.sinks(module, bit) if not (sink[0] == 'port' and sink[1] == port and sink[2] == index)]
            if not found:
                raise ChainError(f'ends after {flops} flops at {where}, which reaches no scan input or output')
            if len(found) > 1:
                names = ', '.join(f'{sink[1]}' for sink in found[:4])
                raise ChainError(f'branches after {flops} flops at {where} into {len(found)} sinks ({names})')
            kind, name, detail, parity = found[0]
            inversions += parity
            if kind == 'port':
                result = (name, detail, flops, inversions)
                self.memo[key] = result
                return result
            if kind == 'flop':
                if name in self.chained[module_name]:
                    raise ChainError(f'loops back to {module_name}/{name} after {flops} flops')
                self.chained[module_name].add(name)
                cell = module.cells[name]
                flops += 1
                if 'QN' in cell['connections']:
                    inversions += 1
                    bit = cell['connections']['QN'][0]
                else:
                    bit = cell['connections']['Q'][0]
                where = f'{module_name}/{name}'
                continue
            instance = module.cells[name]
            pin, pin_index = detail
            out_port, out_index, inner_flops, inner_inversions = self.walk(instance['type'], pin, pin_index)
            flops += inner_flops
            inversions += inner_inversions
            bit = instance['connections'][out_port][out_index]
            where = f'{module_name}/{name}.{out_port}[{out_index}]'

    def instance_counts(self, module_name):
        counts = {module_name: 1}
        for cell in self.modules[module_name].cells.values():
            if cell['type'] in self.modules:
                for name, count in self.instance_counts(cell['type']).items():
                    counts[name] = counts.get(name, 0) + count
        return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--include', required=True, help='testbench include to write')
    parser.add_argument('--instance', required=True, help='testbench instance to write')
    parser.add_argument('json')
    options = parser.parse_args()

    with open(options.json) as file:
        tracer = Tracer(json.load(file))
    if options.top not in tracer.modules:
        print(f'FAIL scan trace: module {options.top} is not in the netlist')
        return 1
    top = tracer.modules[options.top]
    width = len(top.ports.get('scan_in', {}).get('bits', []))
    failures = 0
    if width != options.chains or len(top.ports.get('scan_out', {}).get('bits', [])) != options.chains:
        print(f'FAIL scan ports: scan_in has {width} bits, {options.chains} chains expected')
        return 1

    lengths = []
    inverts = []
    print(f'{"chain":>5} {"flops":>6} {"inversions":>10}  end')
    for chain in range(options.chains):
        try:
            port, index, flops, inversions = tracer.walk(options.top, 'scan_in', chain)
        except ChainError as error:
            print(f'{chain:>5} {"-":>6} {"-":>10}  FAIL chain {chain} {error}')
            failures += 1
            lengths.append(0)
            inverts.append(0)
            continue
        status = 'ok'
        if (port, index) != ('scan_out', chain):
            status = f'FAIL chain {chain} ends at {port}[{index}]'
        elif flops == 0:
            status = f'FAIL chain {chain} holds no flop'
        elif flops > MAX_LENGTH:
            status = f'FAIL chain {chain} holds {flops} flops, more than {MAX_LENGTH}'
        if status != 'ok':
            failures += 1
        print(f'{chain:>5} {flops:>6} {inversions:>10}  {port}[{index}] {status}')
        lengths.append(flops)
        inverts.append(inversions % 2)

    # every scan flop but the spares on exactly one chain
    counts = tracer.instance_counts(options.top)
    total = 0
    spares = 0
    unchained = []
    for name, count in counts.items():
        module = tracer.modules[name]
        for flop in module.scan_flops:
            if flop.startswith('spare_'):
                spares += count
                continue
            total += count
            if flop not in tracer.chained[name]:
                unchained.append(f'{name}/{flop}')
    chained = sum(lengths)
    print(f'scan flops {total} (spares {spares} left out), on chains {chained}, '
          f'longest chain {max(lengths)}, shortest {min(lengths)}')
    if unchained:
        print(f'FAIL scan trace: {len(unchained)} scan flop(s) on no chain, for example {", ".join(unchained[:3])}')
        failures += 1

    with open(options.include, 'w') as include:
        include.write(f'localparam int CHAINS = {options.chains};\n')
        include.write(f'localparam int LONGEST = {max(lengths)};\n')
        include.write(f'localparam logic [{32 * options.chains - 1}:0] LENGTHS = {{'
                      + ', '.join(f"32'd{length}" for length in reversed(lengths)) + '};\n')
        include.write(f"localparam logic [{options.chains - 1}:0] INVERTS = {options.chains}'b"
                      + ''.join(str(invert) for invert in reversed(inverts)) + ';\n')

    # Functional inputs are held low, which also holds reset asserted.
    with open(options.instance, 'w') as instance:
        connections = []
        for port, info in top.ports.items():
            if port in ('clk', 'scan_en', 'scan_in', 'scan_out'):
                connections.append(f'.{port}({port})')
            elif info['direction'] == 'input':
                connections.append(f".{port}({len(info['bits'])}'d0)")
        instance.write(f'{options.top} dut (\n  ' + ',\n  '.join(connections) + '\n);\n')

    if failures:
        print(f'FAIL scan trace: {failures} fault(s) over {options.chains} chains')
        return 1
    print(f'PASS scan trace: {options.chains} chains, {chained} flops, longest {max(lengths)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
