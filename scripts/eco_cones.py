#!/usr/bin/env python3
"""Functional patch between the routed netlist of a layout and a new
synthesized netlist of the same top.

Registers pair up by name. Each net of both netlists gets a signature from
random values of many densities on the registers' outputs, ports, memory
outputs, clock gates and ties, through the cells' Liberty functions. A register of the new
netlist is changed when one of its input pins has another signature than in
the old netlist, and added when the old netlist lacks it. The logic in front
of every changed pin is written as a Tcl patch for the ECO script, down to
the nets whose signature the old netlist already has, which are reused.
Signatures can only show a difference; the equivalence check of the
patched layout proves the rest.

Usage: eco_cones.py LIBERTY_GLOB OLD.v NEW.v PATCH.tcl
"""

import glob
import gzip
import random
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
WORD = 64
REPEATS = 4
BITS = WORD * 13 * REPEATS
ONES = (1 << BITS) - 1


def read_functions(pattern):
    """Output pins and their functions, as Python expressions, of every cell."""
    functions = {}
    for path in sorted(glob.glob(pattern)):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for cell, body in re.findall(r'\n\s*cell \(([^)]+)\) \{(.*?)\n  \}', text, re.S):
            outputs = {}
            for pin, pin_body in re.findall(r'\n\s*pin \(([^)]+)\) \{(.*?)\n    \}', body, re.S):
                if re.search(r'direction : output', pin_body):
                    match = re.search(r'function : "([^"]*)"', pin_body)
                    outputs[pin] = match.group(1) if match else None
            functions.setdefault(cell, outputs)
    return functions


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = {'1': 'ONES', '0': '0'}.get(expression.strip(), expression)
    return compile(expression, function, 'eval')


def clean(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    text = open(path).read()
    module = text[text.index('module '):]
    instances = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net.startswith('{'):
                bits = [b.strip() for b in net[1:-1].split(',')]
                width = len(bits)
                for i, bit in enumerate(bits):
                    pins[f'{pin}[{width - 1 - i}]'] = clean(bit)
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (master, pins)
    return instances


def is_register(master):
    return master.startswith('DFF') or master.startswith('SDF')


def is_leaf(master):
    return is_register(master) or master.startswith('ICG') or master.startswith('fakeram')


class Netlist:
    def __init__(self, path, functions, seed):
        self.instances = read_netlist(path)
        self.functions = functions
        self.seed = seed
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.compiled = {}
        self.alias = {}

    def is_output(self, master, pin):
        if master.startswith('fakeram'):
            return pin.startswith('rd_out')
        return pin in self.functions.get(master, {})

    def leaf_value(self, key):
        # Words of every density, from one bit in 128 set to one in 128
        # clear, so that wide ANDs and ORs, such as an exponent field of all
        # zeros or all ones, take both values.
        source = random.Random(f'{self.seed}|{key}')
        value = 0
        for repeat in range(REPEATS):
            for terms in range(1, 8):
                word = source.getrandbits(WORD)
                for _ in range(terms - 1):
                    word &= source.getrandbits(WORD)
                value = (value << WORD) | word
                if terms > 1:
                    word = source.getrandbits(WORD)
                    for _ in range(terms - 1):
                        word |= source.getrandbits(WORD)
                    value = (value << WORD) | word
        return value

    def value(self, net):
        """Signature of a net, found without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.leaf_value(f'port {current}')
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            if is_leaf(master):
                self.values[current] = self.leaf_value(f'leaf {self.alias.get(name, name)} {pin}')
                stack.pop()
                continue
            function = self.functions[master][pin]
            if function is None:
                sys.exit(f'{master} pin {pin} has no function')
            inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_expression(function)
            values = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(self.compiled[key], {'ONES': ONES}, values) & ONES
            stack.pop()
        return self.values[net]

    def registers(self):
        return {name: entry for name, entry in self.instances.items() if is_register(entry[0])}


def main():
    liberty, old_path, new_path, patch_path = sys.argv[1:5]
    functions = read_functions(liberty)
    old = Netlist(old_path, functions, 1)
    new = Netlist(new_path, functions, 1)

    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        sys.exit(f'registers of the layout missing from the new netlist: {removed[:5]}')

    # A register that synthesis kept only in the new netlist, and whose
    # inputs equal those of a register of the layout, is that register.
    old_by_inputs = {}
    for name, (master, pins) in old_registers.items():
        if 'D' in pins and 'CLK' in pins:
            old_by_inputs.setdefault((old.value(pins['D']), old.value(pins['CLK'])), name)
    for name, (master, pins) in sorted(new_registers.items()):
        if name not in old_registers:
            key = (new.value(pins['D']), new.value(pins['CLK']))
            if key in old_by_inputs:
                new.alias[name] = old_by_inputs[key]
    new.values = {}
    for name in sorted(new.alias):
        print(f'  {name}: the same register as {new.alias[name]}')

    # old nets by signature, ports and driven nets alike
    old_by_value = {}
    for net in list(old.driver) + list(old.loads):
        old_by_value.setdefault(old.value(net), net)

    # changed and added registers, and the pins whose logic changed
    changed = {}
    for name, (master, pins) in sorted(new_registers.items()):
        inputs = [pin for pin in pins if not new.is_output(master, pin)]
        if name in new.alias:
            continue
        if name not in old_registers:
            changed[name] = sorted(inputs)
            continue
        old_pins = old_registers[name][1]
        differing = [pin for pin in inputs
                     if pin not in old_pins or new.value(pins[pin]) != old.value(old_pins[pin])]
        if differing:
            changed[name] = sorted(differing)

    # new logic: walk back from each changed pin to nets that the layout has
    new_cells = {}
    net_source = {}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_source:
                stack.pop()
                continue
            signature = new.value(current)
            driver = new.driver.get(current)
            if signature in old_by_value:
                old_net = old_by_value[signature]
                old_driver = old.driver.get(old_net)
                if old_driver is None:
                    net_source[current] = ('port', old_net)
                else:
                    net_source[current] = ('old', old_driver[0], old_driver[1])
                stack.pop()
                continue
            if driver is None:
                sys.exit(f'port {current} of the new netlist is not in the layout')
            name, pin = driver
            master, pins = new.instances[name]
            if is_register(master) and name in changed:
                net_source[current] = ('new_register', name, pin)
                stack.pop()
                continue
            if is_leaf(master):
                sys.exit(f'net {current} comes from {name} ({master}), which the layout lacks')
            inputs = [n for p, n in pins.items() if not new.is_output(master, p)]
            missing = [n for n in inputs if n not in net_source]
            if missing:
                stack.extend(missing)
                continue
            new_cells[name] = (master, pins)
            net_source[current] = ('new', name, pin)
            stack.pop()

    # Added registers join only where the changed logic reads them, since
    # synthesis can keep a register that the layout does without.
    needed = [name for name in changed if name in old_registers]
    queued = set(needed)
    while needed:
        name = needed.pop()
        connections = new.instances[name][1]
        for pin in changed[name]:
            resolve(connections[pin])
        for source in list(net_source.values()):
            if source[0] == 'new_register' and source[1] not in queued:
                queued.add(source[1])
                needed.append(source[1])
    for name in sorted(set(changed) - queued):
        print(f'  {name}: added by synthesis, not read by the changed logic, left out')
        del changed[name]

    def tcl_source(net):
        return '{' + ' '.join(net_source[net]) + '}'

    with open(patch_path, 'w') as patch:
        patch.write(f'# Generated by scripts/eco_cones.py from {old_path} and {new_path}\n')
        patch.write('# eco_cell NAME MASTER {PIN SOURCE ..}: a cell of the new logic\n')
        patch.write('# eco_register NAME MASTER {PIN SOURCE ..} ADDED: a changed (0) or added (1) register\n')
        patch.write('# A source is {old INSTANCE PIN}, {port NAME}, {new CELL PIN} or {new_register NAME PIN}.\n')
        for name in sorted(new_cells):
            master, pins = new_cells[name]
            inputs = ' '.join(f'{pin} {tcl_source(net)}' for pin, net in sorted(pins.items())
                              if not new.is_output(master, pin))
            patch.write(f'eco_cell {{{name}}} {master} {{{inputs}}}\n')
        for name, pins in sorted(changed.items()):
            master, connections = new.instances[name]
            added = int(name not in old_registers)
            inputs = ' '.join(f'{pin} {tcl_source(connections[pin])}' for pin in pins)
            patch.write(f'eco_register {{{name}}} {master} {{{inputs}}} {added}\n')

    print(f'changed registers {sum(1 for n in changed if n in old_registers)}, '
          f'added registers {sum(1 for n in changed if n not in old_registers)}, new cells {len(new_cells)}')
    for name, pins in sorted(changed.items()):
        state = 'added' if name not in old_registers else 'changed ' + ','.join(pins)
        print(f'  {name}: {state}')


if __name__ == '__main__':
    main()
