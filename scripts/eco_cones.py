#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed registers and their fan-in cones for an ECO
# ============================================================================

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys


class EcoError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\b(ff|latch|statetable)\s*\('
    r'|\bbit_(from|to)\s*:\s*(\d+)'
    r'|\bbus_type\s*:\s*"?(\w+)'
    r'|\btype\s*\(\s*"?(\w+)"?\s*\)'
    r'|\bfunction\s*:\s*"([^"]*)"')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.bus_types = {}
        self.functions = {}
        self.sequential = False


def read_liberty(path, cells, bus_ranges):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    cell = None
    pin = None
    type_name = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, direction, state, bit, bit_value, bus_type, new_type, function = match.groups()
        if group == 'cell':
            cell = Cell(name)
            cells[name] = cell
            pin = None
        elif group in ('pin', 'bus'):
            pin = name
        elif direction and cell is not None and pin is not None:
            cell.directions.setdefault(pin, direction)
        elif state and cell is not None:
            cell.sequential = True
        elif new_type:
            type_name = new_type
        elif bit and type_name:
            bus_ranges.setdefault(type_name, {})[bit] = int(bit_value)
        elif bus_type and cell is not None and pin is not None:
            cell.bus_types[pin] = bus_type
        elif function is not None and cell is not None and pin is not None:
            cell.functions.setdefault(pin, function)


def read_libraries(paths):
    cells = {}
    bus_ranges = {}
    for path in paths:
        if not os.path.exists(path):
            raise EcoError(f'missing Liberty file {path}')
        read_liberty(path, cells, bus_ranges)
    return cells, bus_ranges


# Liberty functions become Python expressions over integers, one bit a
# random pattern; the caller masks the result.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'()&*|+^]))")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise EcoError(f'unparsed Liberty function {text!r}')
        position = match.end()
        name, constant, symbol = match.groups()
        tokens.append(('id', name) if name else ('const', constant) if constant else ('sym', symbol))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def factor():
        token = take()
        if token == ('sym', '!'):
            result = f'(~{factor()})'
        elif token == ('sym', '('):
            result = expression()
            if take() != ('sym', ')'):
                raise EcoError(f'unbalanced Liberty function {text!r}')
        elif token[0] == 'id':
            result = f'v[{token[1]!r}]'
        elif token[0] == 'const':
            result = '(-1)' if token[1] == '1' else '0'
        else:
            raise EcoError(f'unparsed Liberty function {text!r}')
        while peek() == ('sym', "'"):
            take()
            result = f'(~{result})'
        return result

    def xor_term():
        result = factor()
        while peek() == ('sym', '^'):
            take()
            result = f'({result} ^ {factor()})'
        return result

    def and_term():
        result = xor_term()
        while peek() in (('sym', '&'), ('sym', '*')) or peek()[0] in ('id', 'const') \
                or peek() in (('sym', '!'), ('sym', '(')):
            if peek()[0] == 'sym' and peek()[1] in '&*':
                take()
            result = f'({result} & {xor_term()})'
        return result

    def expression():
        result = and_term()
        while peek() in (('sym', '|'), ('sym', '+')):
            take()
            result = f'({result} | {and_term()})'
        return result

    body = expression()
    if index != len(tokens):
        raise EcoError(f'unparsed Liberty function {text!r}')
    return body


def cell_libraries(platform_dir, lane_lib):
    lib_dir = os.path.join(platform_dir, 'lib', 'NLDM')
    paths = []
    for vt in ('LVT', 'RVT', 'SLVT'):
        for group in ('AO_{}_SS_nldm_211120.lib.gz', 'INVBUF_{}_SS_nldm_220122.lib.gz',
                      'OA_{}_SS_nldm_211120.lib.gz', 'SIMPLE_{}_SS_nldm_211120.lib.gz',
                      'SEQ_{}_SS_nldm_220123.lib'):
            paths.append(os.path.join(lib_dir, 'asap7sc7p5t_' + group.format(vt)))
    macros = [os.path.join(lib_dir, 'fakeregfile_32x46.lib'), lane_lib]
    return paths, macros


# ============================================================================
# Gate netlist
# ============================================================================
VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHoOdD][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)|(/\*.*?\*/)|(//[^\n]*)|([()\[\]{}:;,.=#]))", re.S)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            line = text.count('\n', 0, position) + 1
            raise EcoError(f'unparsed text at line {line}: {text[position:position + 60]!r}')
        position = match.end()
        escaped, plain, constant, number, block, comment, symbol = match.groups()
        if block is not None or comment is not None:
            continue
        if escaped is not None:
            tokens.append(('id', escaped[1:]))
        elif plain is not None:
            tokens.append(('id', plain))
        elif constant is not None:
            tokens.append(('const', constant))
        elif number is not None:
            tokens.append(('num', number))
        elif symbol is not None:
            tokens.append(('sym', symbol))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    size = int(size)
    base = value.lstrip('sS')[0].lower()
    digits = value.lstrip('sS')[1:].replace('_', '')
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(format(int(d, 16), '04b') if d not in 'xXzZ' else d * 4 for d in digits)
    elif base == 'o':
        bits = ''.join(format(int(d, 8), '03b') for d in digits)
    else:
        bits = format(int(digits), 'b')
    bits = bits.rjust(size, '0')[-size:]
    result = []
    for bit in bits:
        if bit not in '01':
            raise EcoError(f'constant {text} holds x or z')
        result.append('1\'b' + bit)
    return result


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            raise EcoError('netlist ends early')
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise EcoError(f'expected {value or kind}, found {token[1]!r} '
                           f'near {[t[1] for t in self.tokens[self.index:self.index + 8]]}')
        self.index += 1
        return token[1]

    def range(self):
        self.take('sym', '[')
        msb = int(self.take('num'))
        self.take('sym', ':')
        lsb = int(self.take('num'))
        self.take('sym', ']')
        return msb, lsb

    def declaration(self, netlist, kind):
        bounds = None
        if self.peek() == ('sym', '['):
            bounds = self.range()
        while True:
            name = self.take('id')
            if bounds is not None:
                previous = netlist.ranges.get(name)
                if previous is not None and previous != bounds:
                    raise EcoError(f'{name} declared with two ranges')
                netlist.ranges[name] = bounds
            else:
                netlist.ranges.setdefault(name, None)
            if kind == 'input':
                netlist.inputs.append(name)
            elif kind == 'output':
                netlist.outputs.append(name)
            elif kind == 'inout':
                raise EcoError(f'inout port {name} is not supported')
            if self.peek() == ('sym', ','):
                self.take()
                continue
            self.take('sym', ';')
            return

    def expression(self, netlist):
        token = self.peek()
        if token == ('sym', '{'):
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek() == ('sym', ','):
                    self.take()
                    continue
                self.take('sym', '}')
                return bits
        if token[0] == 'const':
            self.take()
            return constant_bits(token[1])
        name = self.take('id')
        if name not in netlist.ranges:
            raise EcoError(f'undeclared net {name}')
        bounds = netlist.ranges[name]
        if self.peek() == ('sym', '['):
            self.take()
            msb = int(self.take('num'))
            lsb = msb
            if self.peek() == ('sym', ':'):
                self.take()
                lsb = int(self.take('num'))
            self.take('sym', ']')
            if bounds is None:
                raise EcoError(f'bit select on scalar {name}')
        elif bounds is None:
            return [name]
        else:
            msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]

    def instance(self, netlist, master):
        name = self.take('id')
        self.take('sym', '(')
        instance = Instance(name, master)
        while self.peek() != ('sym', ')'):
            self.take('sym', '.')
            pin = self.take('id')
            self.take('sym', '(')
            bits = [] if self.peek() == ('sym', ')') else self.expression(netlist)
            self.take('sym', ')')
            instance.pins[pin] = bits
            if self.peek() == ('sym', ','):
                self.take()
        self.take('sym', ')')
        self.take('sym', ';')
        if name in netlist.instances:
            raise EcoError(f'instance {name} twice')
        netlist.instances[name] = instance

    def module(self):
        self.take('id', 'module')
        netlist = Netlist(self.take('id'))
        self.take('sym', '(')
        while self.peek() != ('sym', ')'):
            self.take()
        self.take('sym', ')')
        self.take('sym', ';')
        while True:
            token = self.peek()
            if token[0] != 'id':
                raise EcoError(f'unexpected {token[1]!r} in module {netlist.name}')
            word = token[1]
            if word == 'endmodule':
                self.take()
                return netlist
            if word in ('input', 'output', 'inout', 'wire', 'reg'):
                self.take()
                self.declaration(netlist, word)
            elif word == 'assign':
                self.take()
                target = self.expression(netlist)
                self.take('sym', '=')
                source = self.expression(netlist)
                self.take('sym', ';')
                if len(target) != len(source):
                    raise EcoError(f'assign of {len(source)} bits to {len(target)}')
                netlist.assigns.extend(zip(target, source))
            elif self.peek(1)[0] == 'id':
                self.take()
                self.instance(netlist, word)
            else:
                raise EcoError(f'unparsed statement at {word!r}')


def read_netlist(path, top):
    if not os.path.exists(path):
        raise EcoError(f'missing netlist {path}')
    with open(path) as handle:
        parser = Parser(tokenize(handle.read()))
    modules = {}
    while parser.peek()[0] is not None:
        netlist = parser.module()
        modules[netlist.name] = netlist
    if top not in modules:
        raise EcoError(f'{path}: no module {top}')
    return modules[top]


# ============================================================================
# Connectivity
# ============================================================================
REGISTER_NAME = re.compile(r'^(.*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$')
CONSTANTS = {"1'b0": 0, "1'b1": 1}
TIE_CELLS = {'TIEHIx1_ASAP7_75t_L': 1, 'TIELOx1_ASAP7_75t_L': 0,
             'TIEHIx1_ASAP7_75t_R': 1, 'TIELOx1_ASAP7_75t_R': 0,
             'TIEHIx1_ASAP7_75t_SL': 1, 'TIELOx1_ASAP7_75t_SL': 0}


def register_base(name):
    match = REGISTER_NAME.match(name)
    return match.group(1) if match else name


class Design:
    """Drivers, loads and cut points of one netlist.

    A key names a cut point alike in both netlists: ('reg', base, pin),
    ('port', bit) or ('macro', instance, pin bit).
    """

    def __init__(self, netlist, cells, bus_ranges, macro_names):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.macros = {}
        self.logic = {}
        self.sources = {}
        self.sinks = {}

        for target, source in netlist.assigns:
            self.alias[target] = source

        for name in netlist.inputs:
            for bit in self.port_bits(name):
                self.set_driver(bit, ('port', bit))
                self.sources[('port', bit)] = bit
        for name in netlist.outputs:
            for bit in self.port_bits(name):
                self.sinks[('port', bit)] = self.resolve(bit)

        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise EcoError(f'{instance.name}: no Liberty cell {instance.master}')
            is_macro = instance.master in macro_names
            if cell.sequential:
                base = register_base(instance.name)
                if base in self.registers:
                    raise EcoError(f'two registers named {base}')
                self.registers[base] = instance
            elif is_macro:
                self.macros[instance.name] = instance
            else:
                self.logic[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction not in ('input', 'output'):
                    raise EcoError(f'{instance.name}: pin {pin} of {instance.master} has direction {direction}')
                names = self.pin_bits(cell, pin, bits, bus_ranges)
                for pin_name, bit in zip(names, bits):
                    bit = self.resolve(bit)
                    if direction == 'output':
                        if bit in CONSTANTS:
                            raise EcoError(f'{instance.name}/{pin_name} drives a constant')
                        if cell.sequential:
                            key = ('reg', register_base(instance.name), pin_name)
                        elif is_macro:
                            key = ('macro', instance.name, pin_name)
                        else:
                            key = None
                        self.set_driver(bit, key or ('cell', instance.name, pin_name))
                        if key:
                            self.sources[key] = bit
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin_name))
                        if cell.sequential:
                            self.sinks[('reg', register_base(instance.name), pin_name)] = bit
                        elif is_macro:
                            self.sinks[('macro', instance.name, pin_name)] = bit

        for bit in set(self.loads) | set(self.sinks.values()):
            if bit not in CONSTANTS and bit not in self.driver:
                raise EcoError(f'net {bit} has loads but no driver')

    def port_bits(self, name):
        bounds = self.netlist.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]

    @staticmethod
    def pin_bits(cell, pin, bits, bus_ranges):
        bus_type = cell.bus_types.get(pin)
        if bus_type is None:
            if len(bits) != 1:
                raise EcoError(f'{cell.name}/{pin}: {len(bits)} bits on a single pin')
            return [pin]
        bounds = bus_ranges.get(bus_type, {})
        msb = bounds.get('from', len(bits) - 1)
        lsb = bounds.get('to', 0)
        if abs(msb - lsb) + 1 != len(bits):
            raise EcoError(f'{cell.name}/{pin}: {len(bits)} bits on a bus of {abs(msb - lsb) + 1}')
        step = -1 if msb >= lsb else 1
        return [f'{pin}[{i}]' for i in range(msb, lsb + step, step)]

    def resolve(self, bit):
        seen = set()
        while bit in self.alias:
            if bit in seen:
                raise EcoError(f'assign loop at {bit}')
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def set_driver(self, bit, key):
        bit = self.resolve(bit)
        if bit in self.driver and self.driver[bit] != key:
            raise EcoError(f'net {bit} has two drivers')
        self.driver[bit] = key

    def constant(self, bit):
        if bit in CONSTANTS:
            return CONSTANTS[bit]
        key = self.driver.get(bit)
        if key and key[0] == 'cell':
            instance = self.netlist.instances[key[1]]
            if instance.master in TIE_CELLS:
                return TIE_CELLS[instance.master]
        return None


# ============================================================================
# Formal comparison
# ============================================================================
def key_text(key):
    return ' '.join(key)


def write_cut(design, path, prefix, input_names, output_names, output_bits, keep=None):
    lines = []
    wires = {}

    def net(bit):
        bit = design.resolve(bit)
        value = design.constant(bit)
        if value is not None:
            return f"1'b{value}"
        key = design.driver[bit]
        if key[0] != 'cell':
            return input_names[key]
        if bit not in wires:
            wires[bit] = f'{prefix}_n{len(wires)}'
        return wires[bit]

    body = []
    for index, instance in enumerate(sorted(design.logic.values(), key=lambda i: i.name)):
        if instance.master in TIE_CELLS or (keep is not None and instance.name not in keep):
            continue
        connections = []
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                raise EcoError(f'{instance.name}/{pin}: bus on a logic cell')
            connections.append(f'.{pin}({net(bits[0])})')
        body.append(f'  {instance.master} {prefix}_c{index} ({", ".join(connections)});')
    # Each output is XORed with an input of its own, so that equiv_struct
    # cannot merge two outputs of equal function and equiv_status names
    # every compared output by itself.
    for key, name in output_names.items():
        body.append(f'  assign {name} = {net(output_bits[key])} ^ t{name[1:]};')

    ports = list(input_names.values()) + [f't{name[1:]}' for name in output_names.values()]
    ports += list(output_names.values())
    lines.append(f'module eco_cut ({", ".join(ports)});')
    for name in input_names.values():
        lines.append(f'  input {name};')
    for name in output_names.values():
        lines.append(f'  input t{name[1:]};')
    for name in output_names.values():
        lines.append(f'  output {name};')
    for name in wires.values():
        lines.append(f'  wire {name};')
    lines.extend(body)
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def plain_liberty(work_dir, liberty_files):
    # Unpacked copies, so that the Yosys run reads no gzip.
    lib_dir = os.path.abspath(os.path.join(work_dir, 'lib'))
    os.makedirs(lib_dir, exist_ok=True)
    plain = []
    for path in liberty_files:
        target = os.path.join(lib_dir, os.path.basename(path).removesuffix('.gz'))
        if not os.path.exists(target):
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as source, open(target + '.part', 'w') as sink:
                sink.write(source.read())
            os.replace(target + '.part', target)
        plain.append(target)
    return plain


def run_equiv(work_dir, tag, plain, yosys, output_names):
    """Unproven outputs of gold cut_old{tag}.v against gate cut_new{tag}.v."""
    status = os.path.join(work_dir, f'equiv{tag}_status.txt')
    script = os.path.join(work_dir, f'equiv{tag}.ys')
    with open(script, 'w') as handle:
        handle.write(f'read_liberty -overwrite -ignore_miss_func {" ".join(plain)}\n')
        handle.write(f'read_verilog cut_old{tag}.v\nrename eco_cut gold\n')
        handle.write(f'read_verilog cut_new{tag}.v\nrename eco_cut gate\n')
        handle.write('hierarchy -check\nflatten gold gate\nopt_clean\n')
        # opt_merge joins the gates that both copies share, which proves
        # most outputs by structure and leaves SAT the changed logic.
        # equiv_induct is left out: with every register cut the model holds
        # no state, so equiv_simple decides each output on its whole cone
        # and a failure is a counterexample. On the release 1.1 patch
        # equiv_induct ran over ten minutes on the 140 changed outputs.
        handle.write('equiv_make gold gate equiv\nhierarchy -top equiv\n')
        handle.write('opt_merge\nequiv_simple\n')
        handle.write(f'tee -o {os.path.basename(status)} equiv_status\n')
    if os.path.exists(status):
        os.remove(status)
    log_path = os.path.join(work_dir, f'equiv{tag}.log')
    with open(log_path, 'w') as log:
        result = subprocess.run([yosys, '-t', '-s', os.path.basename(script)], cwd=work_dir,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(status):
        raise EcoError(f'Yosys equivalence run failed, see {log_path}')

    with open(status) as handle:
        text = handle.read()
    found = re.search(r'Found (\d+) \$equiv cells', text)
    if not found or int(found.group(1)) != len(output_names):
        raise EcoError(f'equiv_status counts {found.group(1) if found else "no"} $equiv cells '
                       f'for {len(output_names)} compared outputs')
    names = {name: key for key, name in output_names.items()}
    unproven = set()
    for line in text.splitlines():
        if 'Unproven $equiv' not in line:
            continue
        match = re.search(r'\\(o\d+)_gold\b', line)
        if not match or match.group(1) not in names:
            raise EcoError(f'unreadable equiv_status line: {line.strip()}')
        unproven.add(names[match.group(1)])
    total = re.search(r'Found a total of (\d+) unproven', text)
    if total and int(total.group(1)) != len(unproven):
        raise EcoError('equiv_status totals disagree with its unproven lines')
    if not total and 'Equivalence successfully proven' not in text:
        raise EcoError('equiv_status reported neither success nor unproven cells')
    return unproven


def compare(old, new, work_dir, liberty_files, yosys):
    inputs = sorted(set(old.sources) | set(new.sources))
    outputs = sorted(set(old.sinks) & set(new.sinks))
    input_names = {key: f'i{index}' for index, key in enumerate(inputs)}
    output_names = {key: f'o{index}' for index, key in enumerate(outputs)}

    write_cut(old, os.path.join(work_dir, 'cut_old.v'), 'a', input_names, output_names, old.sinks)
    write_cut(new, os.path.join(work_dir, 'cut_new.v'), 'b', input_names, output_names, new.sinks)
    with open(os.path.join(work_dir, 'cut_points.txt'), 'w') as handle:
        for key, name in input_names.items():
            handle.write(f'{name} {key_text(key)}\n')
        for key, name in output_names.items():
            handle.write(f'{name} {key_text(key)}\n')

    plain = plain_liberty(work_dir, liberty_files)
    unproven = run_equiv(work_dir, '', plain, yosys, output_names)
    return outputs, sorted(unproven)


# ============================================================================
# Equal nets of the released netlist
# ============================================================================
# Random patterns on the cut points of both netlists give each net a
# signature; a new net whose signature equals a released net's is a
# candidate for reuse, and only proven candidates are used.
PATTERN_BITS = 512


def simulate(design, seeds):
    mask = (1 << PATTERN_BITS) - 1
    values = {"1'b0": 0, "1'b1": mask}
    for key, bit in design.sources.items():
        values[design.resolve(bit)] = seeds[key]
    compiled = {}
    pending = {}
    waiting = {}
    ready = []
    for instance in design.logic.values():
        cell = design.cells[instance.master]
        inputs = [design.resolve(bits[0]) for pin, bits in instance.pins.items()
                  if cell.directions[pin] == 'input']
        missing = {bit for bit in inputs if design.constant(bit) is None and bit not in values}
        pending[instance.name] = len(missing)
        for bit in missing:
            waiting.setdefault(bit, []).append(instance.name)
        if not missing:
            ready.append(instance.name)
    while ready:
        instance = design.netlist.instances[ready.pop()]
        cell = design.cells[instance.master]
        inputs = {}
        for pin, bits in instance.pins.items():
            if cell.directions[pin] == 'input':
                bit = design.resolve(bits[0])
                constant = design.constant(bit)
                inputs[pin] = mask if constant == 1 else 0 if constant == 0 else values[bit]
        for pin, bits in instance.pins.items():
            if cell.directions[pin] != 'output':
                continue
            bit = design.resolve(bits[0])
            if instance.master in TIE_CELLS:
                values[bit] = mask if TIE_CELLS[instance.master] else 0
            else:
                code = compiled.get((instance.master, pin))
                if code is None:
                    if pin not in cell.functions:
                        raise EcoError(f'{instance.master}/{pin} has no Liberty function')
                    code = compile(compile_function(cell.functions[pin]), instance.master, 'eval')
                    compiled[(instance.master, pin)] = code
                values[bit] = eval(code, {}, {'v': inputs}) & mask
            for name in waiting.pop(bit, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
    stuck = [name for name, count in pending.items() if count]
    if stuck:
        raise EcoError(f'{len(stuck)} cells left unsimulated (a loop or an undriven net), '
                       f'for example {stuck[0]}')
    return values


def identity_input(design, bit):
    """The input net of a buffer driving bit, or None."""
    key = design.driver.get(bit)
    if not key or key[0] != 'cell':
        return None
    instance = design.netlist.instances[key[1]]
    cell = design.cells[instance.master]
    function = cell.functions.get(key[2], '').strip()
    if function in instance.pins and cell.directions.get(function) == 'input':
        return design.resolve(instance.pins[function][0])
    return None


def unescape(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def read_database_nets(path):
    if not os.path.exists(path):
        raise EcoError(f'missing net list {path}')
    nets = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'net' and len(fields) == 2:
                current = {'drivers': [], 'inputs': []}
                nets[unescape(fields[1])] = current
            elif fields[0] == 'driver' and len(fields) == 6 and current is not None:
                current['drivers'].append((unescape(fields[1]), fields[2], fields[3],
                                           int(fields[4]), int(fields[5])))
            elif fields[0] == 'input' and len(fields) == 3 and current is not None:
                current['inputs'].append((fields[1], unescape(fields[2])))
            else:
                raise EcoError(f'{path}:{number}: unparsed line {line.strip()!r}')
    return nets


class Reuse:
    """Released nets that the routed database still carries."""

    def __init__(self, old, cells, database_nets):
        self.old = old
        self.cells = cells
        self.database = database_nets
        self.locations = {}
        for entry in database_nets.values():
            for name, pin, master, x, y in entry['drivers']:
                self.locations[name] = (x, y)

    def root(self, bit):
        old = self.old
        bit = old.resolve(bit)
        for _ in range(64):
            value = old.constant(bit)
            if value is not None:
                return f'const{value}'
            following = identity_input(old, bit)
            if following is None:
                break
            bit = following
        key = old.driver[bit]
        if key[0] == 'port':
            return 'port:' + key[1]
        if key[0] == 'reg':
            return f'{old.registers[key[1]].name}/{key[2]}'
        return f'{key[1]}/{key[2]}'

    def usable(self, bit):
        """Whether the database net named bit carries the released function."""
        old = self.old
        entry = self.database.get(bit)
        key = old.driver.get(bit)
        if entry is None or not key or key[0] == 'port':
            return False
        if key[0] == 'reg':
            name, pin = old.registers[key[1]].name, key[2]
            master_pin_function = None
        else:
            name, pin = key[1], key[2]
            instance = old.netlist.instances[name]
            master_pin_function = self.cells[instance.master].functions.get(pin)
        drivers = entry['drivers']
        for index, (db_name, db_pin, db_master, x, y) in enumerate(drivers):
            if db_name != name or db_pin != pin:
                continue
            if master_pin_function is not None:
                db_cell = self.cells.get(db_master)
                if db_cell is None or db_cell.functions.get(db_pin) != master_pin_function:
                    return False
                instance = old.netlist.instances[name]
                expected = sorted(self.root(bits[0]) for input_pin, bits in instance.pins.items()
                                  if self.cells[instance.master].directions[input_pin] == 'input')
                if index == len(drivers) - 1:
                    found = sorted(root for input_pin, root in entry['inputs'])
                else:
                    last = drivers[-1]
                    found = [f'{last[0]}/{last[1]}']
                if expected != found:
                    return False
            return True
        return False

    def location(self, bit):
        entry = self.database.get(bit)
        if entry and entry['drivers']:
            return entry['drivers'][0][3:5]
        return None


def equal_candidates(old, new, reuse, seed):
    generator = random.Random(seed)
    seeds = {}
    for key in sorted(set(old.sources) | set(new.sources)):
        seeds[key] = generator.getrandbits(PATTERN_BITS)
    old_values = simulate(old, seeds)
    new_values = simulate(new, seeds)

    by_signature = {}
    for bit, value in old_values.items():
        if bit in CONSTANTS or old.constant(bit) is not None:
            continue
        key = old.driver.get(bit)
        if key is None:
            continue
        if key[0] == 'cell' and not reuse.usable(bit):
            continue
        by_signature.setdefault(value, []).append(bit)
    mask = (1 << PATTERN_BITS) - 1
    candidates = {}
    for bit, value in new_values.items():
        if value in by_signature and value not in (0, mask) and new.constant(bit) is None:
            candidates[bit] = sorted(by_signature[value])
    return candidates


def fan_in(design, bits):
    cells = set()
    pending = list(bits)
    seen = set()
    while pending:
        bit = design.resolve(pending.pop())
        if bit in seen or design.constant(bit) is not None:
            continue
        seen.add(bit)
        key = design.driver[bit]
        if key[0] != 'cell':
            continue
        instance = design.netlist.instances[key[1]]
        cells.add(instance.name)
        cell = design.cells[instance.master]
        pending.extend(bits[0] for pin, bits in instance.pins.items() if cell.directions[pin] == 'input')
    return cells


def prove_pairs(old, new, pairs, work_dir, liberty_files, yosys, round_index):
    """The pairs (new bit, old bit) that Yosys proves equal."""
    if not pairs:
        return set()
    inputs = sorted(set(old.sources) | set(new.sources))
    input_names = {key: f'i{index}' for index, key in enumerate(inputs)}
    keys = [('pair', new_bit, old_bit) for new_bit, old_bit in sorted(pairs)]
    output_names = {key: f'o{index}' for index, key in enumerate(keys)}
    tag = f'_pairs{round_index}'
    write_cut(old, os.path.join(work_dir, f'cut_old{tag}.v'), 'a', input_names, output_names,
              {key: key[2] for key in keys}, fan_in(old, [key[2] for key in keys]))
    write_cut(new, os.path.join(work_dir, f'cut_new{tag}.v'), 'b', input_names, output_names,
              {key: key[1] for key in keys}, fan_in(new, [key[1] for key in keys]))
    unproven = run_equiv(work_dir, tag, plain_liberty(work_dir, liberty_files), yosys, output_names)
    return {(key[1], key[2]) for key in keys if key not in unproven}


# ============================================================================
# Cones
# ============================================================================
class ConeWalk:
    """Fan-in of the changed pins, cut at sources and at reused nets."""

    def __init__(self, old, new, reuse, candidates, roots, targets):
        self.old = old
        self.new = new
        self.reuse = reuse
        self.candidates = candidates
        self.chosen = {}
        self.cells = set()
        self.roots = roots
        self.targets = targets

    def choose(self, bit, target):
        if bit in self.chosen:
            return self.chosen[bit]
        options = self.candidates.get(bit)
        if not options:
            return None
        if target is not None:
            def distance(option):
                location = self.reuse.location(option)
                if location is None:
                    return float('inf')
                return abs(location[0] - target[0]) + abs(location[1] - target[1])
            options = sorted(options, key=distance)
        self.chosen[bit] = options[0]
        return options[0]

    def substitute(self, bit, target=None):
        """('new', bit), ('old', bit) or ('const', value) for a net of the new netlist."""
        new = self.new
        for _ in range(64):
            bit = new.resolve(bit)
            value = new.constant(bit)
            if value is not None:
                return ('const', value)
            if new.driver[bit][0] != 'cell':
                return ('new', bit)
            old_bit = self.choose(bit, target)
            if old_bit is not None:
                return ('old', old_bit)
            following = identity_input(new, bit)
            if following is None:
                return ('new', bit)
            bit = following
        raise EcoError(f'buffer chain over 64 deep at {bit}')

    def walk(self):
        new = self.new
        pending = [(new.sinks[key], self.targets.get(key)) for key in self.roots]
        seen = set()
        while pending:
            bit, target = pending.pop()
            kind, value = self.substitute(bit, target)
            if kind != 'new' or value in seen:
                continue
            seen.add(value)
            key = new.driver[value]
            if key[0] != 'cell':
                continue
            instance = new.netlist.instances[key[1]]
            self.cells.add(instance.name)
            cell = new.cells[instance.master]
            for pin, bits in instance.pins.items():
                if cell.directions[pin] == 'input':
                    pending.append((bits[0], target))
        return self

    def pairs(self):
        used = set()
        for bit, old_bit in self.chosen.items():
            used.add((bit, old_bit))
        return used


def reuse_cones(old, new, reuse, candidates, roots, targets, prove):
    """Walk the cones with proven reuse only; prove and walk again until stable."""
    proven = set()
    refused = set()
    for round_index in range(8):
        walk = ConeWalk(old, new, reuse, candidates, roots, targets).walk()
        # Only the pairs that the final walk used are kept, so that a
        # pair chosen early and then shadowed costs nothing.
        unproven = walk.pairs() - proven
        if not unproven:
            return walk, proven
        good = prove(unproven, round_index)
        proven |= good
        refused |= unproven - good
        for new_bit, old_bit in unproven - good:
            candidates[new_bit] = [option for option in candidates[new_bit] if option != old_bit]
            if not candidates[new_bit]:
                del candidates[new_bit]
        print(f'eco_cones: reuse round {round_index}: {len(good)} pairs proven, '
              f'{len(unproven - good)} refused')
    raise EcoError('reused nets still unproven after 8 rounds')


def build_patch(old, new, changed, added, removed, walk):
    net_names = {}
    references = {}
    constants = {}

    def constant(value):
        constants.setdefault(value, f'eco1_const_{value}')
        name = constants[value]
        references[name] = {'kind': 'constant', 'value': value}
        return name

    def source(design, key):
        if key[0] == 'reg':
            if key[2] != 'QN':
                raise EcoError(f'register {key[1]} read at pin {key[2]}')
            return {'kind': 'register', 'register': key[1],
                    'instance': old.registers[key[1]].name, 'pin': key[2]}
        if key[0] == 'port':
            return {'kind': 'port', 'port': key[1]}
        if key[0] == 'macro':
            return {'kind': 'macro', 'instance': key[1], 'pin': key[2]}
        return None

    def reference(item):
        kind, value = item
        if kind == 'const':
            return constant(value)
        if (kind, value) in net_names:
            return net_names[(kind, value)]
        name = f'eco1_net_{len(net_names)}'
        net_names[(kind, value)] = name
        if kind == 'old':
            key = old.driver[value]
            if key[0] == 'cell':
                references[name] = {'kind': 'reused', 'net': value, 'instance': key[1], 'pin': key[2]}
            else:
                references[name] = source(old, key)
        else:
            key = new.driver[value]
            if key[0] == 'reg' and key[1] in added:
                references[name] = {'kind': 'new'}
            else:
                references[name] = source(new, key) or {'kind': 'new'}
        return name

    # An output pin that nothing in the patch reads stays open.
    used = set()
    for key in walk.roots:
        used.add(walk.substitute(new.sinks[key]))
    for name in walk.cells | {new.registers[base].name for base in added}:
        instance = new.netlist.instances[name]
        for pin, bits in instance.pins.items():
            if new.cells[instance.master].directions[pin] == 'input' and pin != 'CLK':
                used.add(walk.substitute(bits[0]))

    cells = []
    for index, name in enumerate(sorted(walk.cells)):
        instance = new.netlist.instances[name]
        cell = new.cells[instance.master]
        pins = {}
        for pin, bits in instance.pins.items():
            if cell.directions[pin] == 'output':
                item = ('new', new.resolve(bits[0]))
                if item not in used:
                    continue
            else:
                item = walk.substitute(bits[0])
            pins[pin] = reference(item)
        cells.append({'name': f'eco1_cell_{index}', 'master': instance.master,
                      'source': name, 'pins': pins})

    registers = []
    for base in sorted(added):
        instance = new.registers[base]
        cell = new.cells[instance.master]
        if not instance.master.startswith('DFFHQN'):
            raise EcoError(f'added register {base} is a {instance.master}, which has no scan twin')
        pins = {}
        for pin, bits in instance.pins.items():
            if cell.directions[pin] == 'input' and pin != 'CLK':
                pins[pin] = reference(walk.substitute(bits[0]))
            elif cell.directions[pin] == 'output':
                pins[pin] = reference(('new', new.resolve(bits[0])))
        registers.append({'register': base, 'name': instance.name, 'master': instance.master,
                          'clock': new.resolve(instance.pins['CLK'][0]), 'pins': pins})

    reconnect = []
    for key in changed:
        net = reference(walk.substitute(new.sinks[key]))
        if key[0] == 'reg':
            if key[2] != 'D':
                raise EcoError(f'register {key[1]} changed at pin {key[2]}, only D can be patched')
            reconnect.append({'kind': 'register', 'register': key[1],
                              'instance': old.registers[key[1]].name, 'pin': key[2], 'net': net})
        elif key[0] == 'macro':
            reconnect.append({'kind': 'macro', 'instance': key[1], 'pin': key[2], 'net': net})
        else:
            reconnect.append({'kind': 'port', 'port': key[1], 'net': net})

    return {
        'changed': [key_text(key) for key in changed],
        'added': sorted(added),
        'removed': [{'register': base, 'instance': old.registers[base].name} for base in sorted(removed)],
        'cells': cells,
        'reused': sorted({value for (kind, value) in net_names if kind == 'old'}),
        'nets': references,
        'registers': registers,
        'reconnect': reconnect,
    }


# ============================================================================
# Planted change
# ============================================================================
# An inverter in front of the register's D pin changes its next state; the
# comparison must then name that register.
def plant_change(netlist, base):
    for instance in netlist.instances.values():
        if register_base(instance.name) == base and 'D' in instance.pins:
            source = instance.pins['D'][0]
            planted = 'eco_planted_net'
            netlist.ranges[planted] = None
            netlist.instances['eco_planted_inverter'] = Instance('eco_planted_inverter', 'INVx1_ASAP7_75t_R')
            netlist.instances['eco_planted_inverter'].pins = {'A': [source], 'Y': [planted]}
            instance.pins['D'] = [planted]
            return
    raise EcoError(f'no register {base} to plant a change on')


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description='Changed registers and their fan-in cones')
    parser.add_argument('--old', required=True, help='released synthesized netlist')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--top', default='rxfe_top')
    parser.add_argument('--lane-lib', required=True)
    parser.add_argument('--work', required=True, help='folder for the cut netlists and proof')
    parser.add_argument('--json', required=True)
    parser.add_argument('--nets', help='net drivers of the routed database (flow/eco1/nets.tcl), '
                        'for reuse of released nets')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--plant', help='register base name whose next state is inverted in --new')
    parser.add_argument('--expect-changed', help='comma-separated registers that must be exactly those changed')
    args = parser.parse_args()

    platform_dir = os.environ.get('PLATFORM_DIR')
    if not platform_dir:
        raise EcoError('PLATFORM_DIR is not set')
    cell_files, macro_files = cell_libraries(platform_dir, args.lane_lib)
    cells, bus_ranges = read_libraries(cell_files + macro_files)
    macro_names = set()
    for path in macro_files:
        macro_cells, _ = read_libraries([path])
        macro_names.update(macro_cells)

    old_netlist = read_netlist(args.old, args.top)
    new_netlist = read_netlist(args.new, args.top)
    if args.plant:
        plant_change(new_netlist, args.plant)
    old = Design(old_netlist, cells, bus_ranges, macro_names)
    new = Design(new_netlist, cells, bus_ranges, macro_names)

    if set(old.macros) != set(new.macros):
        raise EcoError(f'macros differ: {sorted(set(old.macros) ^ set(new.macros))}')
    for name in old.macros:
        if old.macros[name].master != new.macros[name].master:
            raise EcoError(f'macro {name} changed its master')
    old_ports = set(old.netlist.inputs) | set(old.netlist.outputs)
    new_ports = set(new.netlist.inputs) | set(new.netlist.outputs)
    if old_ports != new_ports:
        raise EcoError(f'ports differ: {sorted(old_ports ^ new_ports)}')

    added = set(new.registers) - set(old.registers)
    removed = set(old.registers) - set(new.registers)

    os.makedirs(args.work, exist_ok=True)
    outputs, changed = compare(old, new, args.work, cell_files, args.yosys)

    roots = list(changed) + [('reg', base, 'D') for base in sorted(added) if ('reg', base, 'D') in new.sinks]
    candidates = {}
    reuse = None
    targets = {}
    if args.nets and roots:
        reuse = Reuse(old, cells, read_database_nets(args.nets))
        candidates = equal_candidates(old, new, reuse, args.seed)
        for key in roots:
            if key[0] == 'reg' and key[1] in old.registers:
                targets[key] = reuse.locations.get(old.registers[key[1]].name)
        print(f'eco_cones: {len(candidates)} new nets with a released net of equal signature')

    def prove(pairs, round_index):
        return prove_pairs(old, new, pairs, args.work, cell_files, args.yosys, round_index)

    walk, proven = reuse_cones(old, new, reuse, candidates, roots, targets, prove)
    patch = build_patch(old, new, changed, added, removed, walk)
    if not walk.pairs() <= proven:
        raise EcoError('the patch reuses a net without a proof')
    patch['compared'] = len(outputs)
    patch['proven_pairs'] = len(proven)
    with open(args.json, 'w') as handle:
        json.dump(patch, handle, indent=1)

    changed_registers = sorted({key[1] for key in changed if key[0] == 'reg'})
    print(f'eco_cones: {len(outputs)} outputs compared, {len(changed)} changed')
    for key in changed:
        print(f'eco_cones: changed {key_text(key)}')
    for base in sorted(added):
        print(f'eco_cones: added {base}')
    for base in sorted(removed):
        print(f'eco_cones: removed {base}')
    print(f'eco_cones: {len(patch["cells"])} cone cells, {len(patch["reused"])} released nets reused, '
          f'{len(patch["reconnect"])} pins to reconnect, written to {args.json}')

    if args.plant and args.plant not in changed_registers:
        raise EcoError(f'the planted change on {args.plant} was not found')
    if args.expect_changed is not None:
        expected = sorted(name for name in args.expect_changed.split(',') if name)
        if changed_registers != expected or added or removed:
            raise EcoError(f'expected exactly {expected} changed, found {changed_registers}, '
                           f'{len(added)} added, {len(removed)} removed')
        print(f'eco_cones: changed registers as expected: {expected}')


if __name__ == '__main__':
    try:
        main()
    except EcoError as error:
        print(f'eco_cones: FAIL: {error}', file=sys.stderr)
        sys.exit(1)
