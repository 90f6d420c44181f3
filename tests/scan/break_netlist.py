#!/usr/bin/env python3
"""Scratch copies of a netlist with one scan fault each."""

import argparse
import re
import sys

INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\S+) \((.*?)\);', re.M | re.S)


def instances(text, master_pattern):
    for match in INSTANCE.finditer(text):
        if re.match(master_pattern, match.group(1)) and not match.group(2).startswith('spare_'):
            yield match


def pin_net(body, pin):
    match = re.search(r'\.' + pin + r'\(([^()]*)\)', body)
    return match.group(1) if match else None


def replace_pin(text, match, pin, net):
    body = match.group(3)
    new_body = re.sub(r'\.' + pin + r'\([^()]*\)', lambda _: f'.{pin}({net})', body, count=1)
    return text[:match.start(3)] + new_body + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('fault', choices=['scan-input', 'gate-test-enable'])
    parser.add_argument('netlist')
    parser.add_argument('output')
    options = parser.parse_args()
    text = open(options.netlist).read()

    if options.fault == 'scan-input':
        # The 100th flop takes its scan input from the 200th flop's source,
        # which splits one chain and leaves another without a successor.
        flops = list(instances(text, r'SDFH'))
        if len(flops) < 200:
            print('netlist has fewer than 200 scan flops')
            return 1
        target, donor = flops[100], flops[200]
        net = pin_net(donor.group(3), 'SI')
        print(f'{target.group(2).strip()}: SI from {pin_net(target.group(3), "SI")} to {net}')
        text = replace_pin(text, target, 'SI', net)
    else:
        # The first clock gate loses its scan enable, so its flops hold
        # through the shift.
        gates = list(instances(text, r'ICG'))
        if not gates:
            print('netlist has no clock gate')
            return 1
        target = gates[0]
        print(f'{target.group(2).strip()}: SE from {pin_net(target.group(3), "SE")} to 1\'b0')
        text = replace_pin(text, target, 'SE', "1'b0")

    with open(options.output, 'w') as output:
        output.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
