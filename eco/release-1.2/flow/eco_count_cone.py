"""Cones of a functional ECO: what the patched netlist adds to the start netlist.

    python3 flow/eco_count_cone.py START.json PATCHED.json LIBERTY PATCH.json [HANDOVER]

START.json and PATCHED.json are Yosys JSON netlists of the start and the patched synthesis.
Both netlists are simulated on the same random patterns, with register outputs, macro outputs
and input ports as inputs, so that every net gets a signature. A sequential input pin or an
output port of the patched netlist whose signature differs from the start's is an endpoint
that changed. Its cone is walked back to nets whose signature a start net has, and the cells
in between are copied. Buffers are not copied. Equal signatures are no proof: sign-off's equivalence check proves the
patched layout against the patched netlist.

HANDOVER lists pairs of a start register and a patched register, one pair a line. The readers
of the start register move to the patched register, which takes its place at their inputs. The
start netlist is simulated with the patched register's value at the start register's outputs, so
that logic which reads the new register through unchanged gates is kept and not copied.
"""

import hashlib
import json
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Share of ones in each block of patterns, so that wide AND and OR terms also toggle
ONES = [0.5, 0.5, 0.5, 0.5, 0.875, 0.125, 0.97, 0.03]


def liberty_functions(path):
    """Output functions of each combinational cell, by cell and pin."""
    text = open(path).read()
    functions = {}
    cells = list(re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text))
    for index, match in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        chunk = text[match.end():end]
        pins = {}
        sequential = re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]', chunk) is not None
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', chunk):
            rest = chunk[pin.end():]
            following = re.search(r'\bpin\s*\(', rest)
            body = rest[:following.start()] if following else rest
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
            function = re.search(r'function\s*:\s*"([^"]*)"', body)
            if direction and direction.group(1) == 'output' and function:
                pins[pin.group(1)] = function.group(1)
        functions[match.group(1)] = None if sequential or not pins else pins
    return functions


def compile_function(expression):
    """A Liberty function as a Python expression over pin names and MASK."""
    tokens = re.findall(r'[A-Za-z_][\w]*|[01]|[!*+^()&|\']', expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == '!':
            return '(MASK ^ ' + operand() + ')'
        if token == '(':
            value = disjunction()
            if take() != ')':
                raise ValueError(expression)
            result = value
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'MASK'
        else:
            result = 'v["' + token + '"]'
        while peek() == "'":
            take()
            result = '(MASK ^ ' + result + ')'
        return result

    def conjunction():
        value = operand()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            value = '(' + value + ' & ' + operand() + ')'
        return value

    def exclusive():
        value = conjunction()
        while peek() == '^':
            take()
            value = '(' + value + ' ^ ' + conjunction() + ')'
        return value

    def disjunction():
        value = exclusive()
        while peek() in ('+', '|'):
            take()
            value = '(' + value + ' | ' + exclusive() + ')'
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError('unparsed function ' + expression)
    return eval('lambda v, MASK: ' + result)


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    generator = random.Random(seed)
    block = WIDTH // len(ONES)
    value = 0
    for index, ones in enumerate(ONES):
        bits = 0
        for bit in range(block):
            if generator.random() < ones:
                bits |= 1 << bit
        value |= bits << (index * block)
    return value


class Netlist:
    def __init__(self, path, functions):
        modules = json.load(open(path))['modules']
        module = next(module for module in modules.values() if int(module['attributes'].get('top', '0'), 2))
        self.cells = module['cells']
        self.ports = module['ports']
        self.functions = functions
        self.driver = {}
        self.readers = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port['bits']):
                if port['direction'] == 'input':
                    self.driver[bit] = ('port', name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell['connections'].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if cell['port_directions'][pin] == 'output':
                        self.driver[bit] = ('cell', name, pin)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin))

    def combinational(self, name):
        return self.functions.get(self.cells[name]['type']) is not None

    def simulate(self, handover=None):
        """Signature of every bit: ports, sequential and macro outputs are inputs."""
        handover = handover or {}
        self.value = {}
        self.own = {}
        compiled = {}
        for bit, source in self.driver.items():
            if source[0] == 'port':
                self.value[bit] = pattern('port:%s[%d]' % (source[1], source[2]))
            elif not self.combinational(source[1]):
                self.own[bit] = pattern('cell:%s/%s' % (source[1], source[2]))
                self.value[bit] = pattern('cell:%s/%s' % (handover.get(source[1], source[1]), source[2]))
        pending = [name for name in self.cells if self.combinational(name)]
        waiting = {}
        for name in pending:
            for pin, bits in self.cells[name]['connections'].items():
                if self.cells[name]['port_directions'][pin] == 'input':
                    for bit in bits:
                        if not isinstance(bit, str):
                            waiting.setdefault(name, set()).add(bit)
        order = []
        known = set(self.value)
        remaining = {name: set(bits) - known for name, bits in waiting.items()}
        ready = [name for name in pending if not remaining.get(name)]
        consumers = {}
        for name, bits in remaining.items():
            for bit in bits:
                consumers.setdefault(bit, []).append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            cell = self.cells[name]
            inputs = {}
            for pin, bits in cell['connections'].items():
                if cell['port_directions'][pin] == 'input':
                    bit = bits[0]
                    inputs[pin] = 0 if bit == '0' else MASK if bit == '1' else self.value[bit]
            for pin, function in self.functions[cell['type']].items():
                key = (cell['type'], pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                bit = cell['connections'][pin][0]
                self.value[bit] = compiled[key](inputs, MASK) & MASK
                for consumer in consumers.get(bit, []):
                    remaining[consumer].discard(bit)
                    if not remaining[consumer]:
                        ready.append(consumer)
        if len(order) != len(pending):
            raise SystemExit('FAIL  eco cone: %d combinational cells not simulated (a loop or an undriven input)'
                             % (len(pending) - len(order)))

    def signature(self, bit):
        if bit == '0':
            return 0
        if bit == '1':
            return MASK
        return self.value[bit]


def clock_gates_by_registers(netlist):
    """Clock gates named by the sorted registers that their gated clock reaches."""
    names = {}
    for name, cell in netlist.cells.items():
        if 'GCLK' in cell['connections']:
            bit = cell['connections']['GCLK'][0]
            registers = sorted(reader for reader, pin in netlist.readers.get(bit, []))
            names[name] = ' '.join(registers)
    return names


def main():
    start_path, patched_path, liberty_path, out_path = sys.argv[1:5]
    functions = liberty_functions(liberty_path)
    handover = {}
    if len(sys.argv) > 5:
        for line in open(sys.argv[5]):
            fields = line.split('#')[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                raise SystemExit('FAIL  eco cone: handover line %r is not a pair of registers' % line)
            handover[fields[0]] = fields[1]
    start = Netlist(start_path, functions)
    patched = Netlist(patched_path, functions)
    for name, new in handover.items():
        if name not in start.cells or start.combinational(name):
            raise SystemExit('FAIL  eco cone: handover register %s is not a start register' % name)
        if new not in patched.cells or new in start.cells:
            raise SystemExit('FAIL  eco cone: handover register %s is not a new register of the patched netlist' % new)
    start.simulate(handover)
    patched.simulate()

    # Start nets by signature: drivers that are not buffers, and the pins that read them
    # Synthesis buffers are gone from the layout, so a net that only a buffer drives is
    # found in the layout at one of its readers.
    by_signature = {}
    for bit, source in start.driver.items():
        if bit not in start.value:
            continue
        entry = by_signature.setdefault(start.value[bit], {'drivers': [], 'readers': []})
        if source[0] == 'port' or not start.cells[source[1]]['type'].startswith('sg13g2_buf_'):
            entry['drivers'].append(list(source))
        entry['readers'].extend([name, pin] for name, pin in start.readers.get(bit, [])
                                if not start.cells[name]['type'].startswith('sg13g2_buf_'))
    # A handed-over register keeps its own value, read now only by new cells
    for bit, source in start.driver.items():
        if source[0] == 'cell' and source[1] in handover:
            entry = by_signature.setdefault(start.own[bit], {'drivers': [], 'readers': []})
            entry['drivers'].append(list(source))
    for entry in by_signature.values():
        entry['drivers'].sort()
        entry['readers'].sort()

    # Sequential cells of the patched netlist against the start's, clock gates by their registers
    start_gates = {value: name for name, value in clock_gates_by_registers(start).items()}
    gate_names = {name: start_gates.get(value) for name, value in clock_gates_by_registers(patched).items()}
    endpoints = []
    added = []
    removed = [name for name, cell in start.cells.items()
               if not start.combinational(name) and name not in patched.cells and 'GCLK' not in cell['connections']]
    for name, cell in patched.cells.items():
        if patched.combinational(name):
            continue
        start_name = gate_names.get(name, name) if 'GCLK' in cell['connections'] else name
        if start_name is None or start_name not in start.cells:
            added.append(name)
            continue
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] != 'input' or pin in ('CLK', 'GATE_CLK') and 'GCLK' not in cell['connections']:
                continue
            if pin == 'CLK':
                continue
            bit = bits[0]
            start_bit = start.cells[start_name]['connections'][pin][0]
            if patched.signature(bit) != start.signature(start_bit):
                endpoints.append({'instance': start_name, 'pin': pin, 'bit': bit})
    for name, port in patched.ports.items():
        if port['direction'] != 'output':
            continue
        for index, bit in enumerate(port['bits']):
            if patched.signature(bit) != start.signature(start.ports[name]['bits'][index]):
                endpoints.append({'port': '%s[%d]' % (name, index), 'bit': bit})

    # Cones back to nets that the start netlist has
    copies = {}
    nets = {}

    def resolve(bit):
        if bit in ('0', '1'):
            return {'constant': int(bit)}
        if bit in nets:
            return nets[bit]
        source = patched.driver.get(bit)
        if source is None:
            raise SystemExit('FAIL  eco cone: undriven bit %s in the patched netlist' % bit)
        if source[0] == 'cell' and patched.cells[source[1]]['type'].startswith('sg13g2_buf_'):
            reference = resolve(patched.cells[source[1]]['connections']['A'][0])
        elif source[0] == 'cell' and source[1] in added:
            reference = {'new': source[1], 'pin': source[2]}
        else:
            signature = patched.signature(bit)
            if signature in (0, MASK):
                reference = {'constant': 1 if signature else 0}
            elif signature in by_signature:
                reference = {'start': by_signature[signature]}
            elif source[0] == 'cell' and patched.combinational(source[1]):
                name = source[1]
                reference = {'new': name, 'pin': source[2]}
                nets[bit] = reference
                if name not in copies:
                    cell = patched.cells[name]
                    copies[name] = {'type': cell['type'], 'pins': {}}
                    for pin, bits in cell['connections'].items():
                        if cell['port_directions'][pin] == 'input':
                            copies[name]['pins'][pin] = resolve(bits[0])
                        else:
                            copies[name]['pins'][pin] = {'new': name, 'pin': pin}
            else:
                raise SystemExit('FAIL  eco cone: bit %s from %s matches no start net' % (bit, source))
        nets[bit] = reference
        return reference

    for endpoint in endpoints:
        endpoint['source'] = resolve(endpoint.pop('bit'))
    registers = {}
    for name in added:
        cell = patched.cells[name]
        pins = {}
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'input':
                pins[pin] = {'clock': 'port', 'name': patched.driver[bits[0]][1]} if pin == 'CLK' else resolve(bits[0])
        registers[name] = {'type': cell['type'], 'pins': pins}

    # Start registers on each new register's clock port, whose leaf nets may take it
    clock_registers = {}
    for register in registers.values():
        clock = register['pins']['CLK']['name']
        bit = start.ports[clock]['bits'][0]
        clock_registers[clock] = sorted(name for name, pin in start.readers.get(bit, [])
                                        if pin == 'CLK' and 'GCLK' not in start.cells[name]['connections'])

    for name, new in handover.items():
        if new not in registers:
            raise SystemExit('FAIL  eco cone: handover register %s is not added by the patch' % new)
    patch = {'endpoints': endpoints, 'cells': copies, 'registers': registers, 'removed_registers': removed,
             'clock_registers': clock_registers,
             'handovers': [{'start': name, 'new': new} for name, new in sorted(handover.items())]}
    json.dump(patch, open(out_path, 'w'), indent=1, sort_keys=True)
    print('eco cone: %d changed endpoints, %d cells copied, %d registers added, %d removed'
          % (len(endpoints), len(copies), len(registers), len(removed)))
    for endpoint in endpoints:
        print('  endpoint %s' % (endpoint.get('port') or endpoint['instance'] + '/' + endpoint['pin']))
    for name in sorted(registers):
        print('  register added %s' % name)
    for name, new in sorted(handover.items()):
        print('  readers of %s move to %s' % (name, new))
    for name in sorted(removed):
        print('  register removed %s' % name)


if __name__ == '__main__':
    main()
