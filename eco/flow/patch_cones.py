#!/usr/bin/env python3
"""Functional patch for a metal-only respin, from two generic gate netlists.

We hash every net of the revision A and revision B netlists by structure,
with register outputs and ports as leaves, so that logic which the RTL
change left alone gets the same number in both. A register whose D hash
differs, or which exists only in B, needs a patch. The patch is built from
B's cone, and reuses the register's old D net wherever B's logic still
equals A's under the mux selects that lead to the change. That keeps a
change deep in a datapath (the alpha rounding) to a mux in front of the old
D, and an added term (the third history entry) to one gate after it.
"""

import argparse
import json
import os
import sys
from collections import defaultdict

GATES = {'$_AND_': 'and', '$_OR_': 'or', '$_XOR_': 'xor', '$_NOT_': 'not', '$_MUX_': 'mux'}
COMMUTATIVE = {'and', 'or', 'xor'}


def fail(message):
    print(f'FAIL patch_cones: {message}')
    sys.exit(1)


def register_key(cell_name):
    return cell_name.split('$_')[0]


class Netlist:
    """One flattened generic netlist, its nets hashed into a shared table."""

    def __init__(self, path, top, table):
        with open(path) as handle:
            module = json.load(handle)['modules'].get(top)
        if module is None:
            fail(f'{path} has no module {top}')
        self.table = table
        self.driver = {}
        self.registers = {}
        self.aliases = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for name, port in module['ports'].items():
            for index, bit in enumerate(port['bits']):
                if port['direction'] == 'input':
                    self.inputs[bit] = (name, index, len(port['bits']))
                else:
                    self.outputs[(name, index)] = bit
        for name, cell in module['cells'].items():
            kind = cell['type']
            connections = cell['connections']
            if kind == '$_DFF_P_':
                key = register_key(name)
                self.registers[key] = {'cell': name, 'd': connections['D'][0],
                                       'q': connections['Q'][0], 'clock': connections['C'][0]}
                self.driver[connections['Q'][0]] = ('reg', key)
            elif kind in GATES:
                output = connections['Y'][0]
                inputs = [connections[pin][0] for pin in ('A', 'B', 'S') if pin in connections]
                self.driver[output] = ('gate', GATES[kind], inputs)
            else:
                for pin, bits in connections.items():
                    if cell['port_directions'].get(pin) == 'output':
                        for index, bit in enumerate(bits):
                            self.driver[bit] = ('box', name, pin, index)
        for name, net in module['netnames'].items():
            if name.startswith('$'):
                continue
            for index, bit in enumerate(net['bits']):
                label = name if len(net['bits']) == 1 else f'{name}[{index + net.get("offset", 0)}]'
                self.aliases[bit].append(label)
        self.hashes = {}

    def leaf(self, bit):
        if bit in ('0', '1', 'x', 'z'):
            return ('const', '1' if bit == '1' else '0')
        if bit in self.inputs:
            name, index, width = self.inputs[bit]
            return ('port', name if width == 1 else f'{name}[{index}]')
        source = self.driver.get(bit)
        if source is None:
            return ('undriven', id(self), bit)
        if source[0] == 'reg':
            return ('reg', self.registers[source[1]]['match'])
        if source[0] == 'box':
            return ('box',) + source[1:]
        return None

    def hash(self, bit):
        """Hash number of a net, computed without recursion."""
        if bit in self.hashes:
            return self.hashes[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.hashes[top] = self.table.number(leaf)
                stack.pop()
                continue
            _, gate, inputs = self.driver[top]
            missing = [pin for pin in inputs if pin not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            numbers = [self.hashes[pin] for pin in inputs]
            if gate in COMMUTATIVE:
                numbers.sort()
            self.hashes[top] = self.table.number((gate, tuple(numbers)))
            stack.pop()
        return self.hashes[bit]


class Table:
    """Hash-consing table shared by both netlists."""

    def __init__(self):
        self.numbers = {}
        self.nodes = []

    def number(self, node):
        if node not in self.numbers:
            self.numbers[node] = len(self.nodes)
            self.nodes.append(node)
        return self.numbers[node]


def match_registers(base, patched):
    """Pairs B's registers with A's, by name and then by a shared net name."""
    for key, register in base.registers.items():
        register['match'] = key
    by_alias = {}
    for key, register in base.registers.items():
        for alias in base.aliases[register['q']]:
            by_alias.setdefault(alias, key)
    new = []
    for key, register in patched.registers.items():
        if key in base.registers:
            register['match'] = key
            continue
        found = [by_alias[alias] for alias in patched.aliases[register['q']] if alias in by_alias]
        if found:
            register['match'] = found[0]
        else:
            register['match'] = 'new:' + key
            new.append(key)
    return new


class Patch:
    """Gates of the patch, kept as hash numbers so that shared logic is built once."""

    def __init__(self, table, base_d, limit):
        self.table = table
        self.base_d = base_d
        self.limit = limit
        self.gates = {}
        self.anchors = {}
        self.flops = {}

    def node(self, *node):
        number = self.table.number(node)
        if node[0] in GATES.values():
            self.gates[number] = node
            if len(self.gates) > self.limit:
                fail(f'the patch passed {self.limit} generic gates: the change is not local '
                     'enough for the spare cells')
        return number

    def anchor(self, kind, register):
        number = self.table.number(('anchor', kind, register))
        self.anchors[number] = (kind, register)
        return number

    def copy(self, number, old, here, path):
        """B's logic under number, with old (A's node here) replaced by here."""
        if number == old:
            return here
        node = self.table.nodes[number]
        if node[0] == 'const':
            return number
        if node[0] == 'port':
            return self.anchor('port', node[1])
        if node[0] == 'reg':
            register = node[1]
            if register.startswith('new:'):
                self.flops.setdefault(register[4:], None)
                return self.node('not', (self.anchor('new_qn', register[4:]),))
            return self.node('not', (self.anchor('qn', register),))
        if node[0] in ('box', 'undriven'):
            fail(f'the patch of {path} reads {node}, which the routed database cannot give')
        if number in self.base_d:
            return self.anchor('d', self.base_d[number])
        inputs = tuple(self.copy(pin, old, here, path) for pin in node[1])
        return self.node(node[0], inputs)

    def terms(self, number, kind):
        """Operands of a tree of one commutative gate type."""
        node = self.table.nodes[number]
        if node[0] != kind:
            return [number]
        return [term for pin in node[1] for term in self.terms(pin, kind)]

    def rectify(self, new, old, here, path):
        """B's node new, given that here carries A's node old."""
        if new == old:
            return here
        new_node = self.table.nodes[new]
        old_node = self.table.nodes[old]
        if new_node[0] == 'mux' and old_node[0] == 'mux' and new_node[1][2] == old_node[1][2]:
            low = self.rectify(new_node[1][0], old_node[1][0], here, path)
            high = self.rectify(new_node[1][1], old_node[1][1], here, path)
            if low == high:
                return low
            select = self.copy(new_node[1][2], -1, -1, path)
            return self.node('mux', (low, high, select))
        if new_node[0] == old_node[0] and new_node[0] in COMMUTATIVE:
            # An added term, however the RTL groups it, leaves A's terms
            # inside B's tree: B is A's node joined with the rest.
            new_terms = self.terms(new, new_node[0])
            old_terms = self.terms(old, old_node[0])
            extra = list(new_terms)
            for term in old_terms:
                if term not in extra:
                    extra = None
                    break
                extra.remove(term)
            if extra is not None:
                result = here
                for term in extra:
                    result = self.node(new_node[0], tuple(sorted((result, self.copy(term, -1, -1, path)))))
                return result
        if new_node[0] == 'not' and old_node[0] == 'not':
            inner = self.rectify(new_node[1][0], old_node[1][0], self.node('not', (here,)), path)
            return self.node('not', (inner,))
        return self.copy(new, old, here, path)


def write_verilog(patch, outputs, path):
    names = {}
    ports = []
    lines = []
    for number, (kind, register) in sorted(patch.anchors.items()):
        names[number] = f'{kind}_{len(names)}'
        ports.append(f'  input {names[number]}')
    for number, node in enumerate(patch.table.nodes):
        if node[0] == 'const':
            names[number] = "1'b1" if node[1] == '1' else "1'b0"
    order = []
    seen = set()

    def visit(number):
        stack = [(number, False)]
        while stack:
            item, done = stack.pop()
            if item in seen:
                continue
            if done:
                seen.add(item)
                order.append(item)
                continue
            stack.append((item, True))
            if item in patch.gates:
                for pin in patch.gates[item][1]:
                    stack.append((pin, False))

    for _, number in outputs:
        visit(number)
    for register, number in patch.flops.items():
        visit(number)
    for number in order:
        if number in patch.gates:
            names[number] = f'n{number}'
            kind, pins = patch.gates[number]
            pin_names = [names[pin] for pin in pins]
            if kind == 'not':
                expression = f'~{pin_names[0]}'
            elif kind == 'mux':
                expression = f'{pin_names[2]} ? {pin_names[1]} : {pin_names[0]}'
            else:
                operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
                expression = f'{pin_names[0]} {operator} {pin_names[1]}'
            lines.append(f'  wire n{number} = {expression};')
    for index, (register, number) in enumerate(outputs):
        ports.append(f'  output new_d_{index}')
        lines.append(f'  assign new_d_{index} = {names[number]};')
    # A new register stays outside the patch: its D is an output and its QN
    # an input, so the patch is combinational and can be proved by SAT.
    for index, (register, number) in enumerate(patch.flops.items()):
        ports.append(f'  output flop_d_{index}')
        lines.append(f'  assign flop_d_{index} = {names[number]};')
    with open(path, 'w') as handle:
        handle.write('module eco_patch (\n' + ',\n'.join(ports) + '\n);\n')
        handle.write('\n'.join(lines) + '\nendmodule\n')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--anchors', required=True)
    parser.add_argument('--limit', type=int, default=400)
    arguments = parser.parse_args()

    table = Table()
    base = Netlist(arguments.base, arguments.top, table)
    patched = Netlist(arguments.patched, arguments.top, table)
    new_registers = match_registers(base, patched)

    # Partition outputs must not change: the respin keeps the pins and the
    # top's logic as they are.
    for port, bit in patched.outputs.items():
        if port in base.outputs and base.hash(base.outputs[port]) != patched.hash(bit):
            fail(f'output {port[0]}[{port[1]}] changes, which a partition respin cannot carry')
    base_d = {}
    for key, register in base.registers.items():
        base_d.setdefault(base.hash(register['d']), key)
    matched = {register['match']: key for key, register in patched.registers.items()}
    removed = sorted(key for key in base.registers if key not in matched)

    patch = Patch(table, base_d, arguments.limit)
    outputs = []
    changed = []
    for key, register in sorted(patched.registers.items()):
        new = patched.hash(register['d'])
        if register['match'].startswith('new:'):
            continue
        old_register = base.registers[register['match']]
        old = base.hash(old_register['d'])
        if new == old:
            continue
        changed.append(register['match'])
        here = patch.anchor('d', register['match'])
        outputs.append((register['match'], patch.rectify(new, old, here, register['match'])))
    for key in new_registers:
        register = patched.registers[key]
        patch.flops[key] = patch.copy(patched.hash(register['d']), -1, -1, key)

    # The clock of a new register is the one of a register that shares its
    # clock net in B, and that also stands in A.
    clock_like = {}
    for key in new_registers:
        clock = patched.registers[key]['clock']
        peers = [other['match'] for other in patched.registers.values()
                 if other['clock'] == clock and not other['match'].startswith('new:')]
        if not peers:
            fail(f'no register of revision A shares the clock of new register {key}')
        clock_like[key] = max(sorted(peers), key=lambda peer: len(os.path.commonprefix([peer, key])))

    names = write_verilog(patch, outputs, arguments.verilog)
    with open(arguments.anchors, 'w') as handle:
        # Every name of a register's output goes with it, since the flow's
        # synthesis may have named the flop after another of them.
        def names_of(register):
            if register not in base.registers:
                return register
            aliases = base.aliases[base.registers[register]['q']]
            return ' '.join([register] + [alias for alias in aliases if alias != register])

        for number, (kind, register) in sorted(patch.anchors.items()):
            if kind in ('port', 'new_qn'):
                handle.write(f'input {names[number]} {kind} {register}\n')
            else:
                handle.write(f'input {names[number]} {kind} {names_of(register)}\n')
        for index, (register, _) in enumerate(outputs):
            handle.write(f'output new_d_{index} d {names_of(register)}\n')
        for index, register in enumerate(patch.flops):
            handle.write(f'output flop_d_{index} new_d {register}\n')
            handle.write(f'flop {register} clock_like {names_of(clock_like[register])}\n')

    print(f'patch_cones: {len(base.registers)} registers in A, {len(patched.registers)} in B')
    print(f'patch_cones: changed {len(changed)}: {" ".join(changed) or "none"}')
    print(f'patch_cones: new {len(new_registers)}: {" ".join(new_registers) or "none"}')
    if removed:
        print(f'patch_cones: note: {len(removed)} registers of A have no partner in B, '
              f'first {removed[:5]}; they stay in the layout and lose their loads')
    print(f'patch_cones: {len(patch.gates)} generic gates, {len(patch.anchors)} anchors')
    if not changed and not new_registers:
        fail('the two netlists have the same registers and D logic, so there is nothing to patch')


if __name__ == '__main__':
    main()
