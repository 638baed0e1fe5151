#!/usr/bin/env python3
"""Logic difference between a resynthesized netlist and a routed layout's netlist"""
import argparse
import glob
import gzip
import hashlib
import re
import sys

WIDTH = 8192
BLOCK = 512
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
SEQUENTIAL = ('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL', 'ICG', 'fakeram')
PHYSICAL = ('FILLER', 'TAPCELL', 'DECAP')
SCAN_PINS = ('SI', 'SE')
KEYWORDS = ('module', 'input', 'output', 'wire', 'assign', 'inout', 'endmodule')


def read_functions(lib_dir):
    """Output pins and Boolean functions of every combinational cell"""
    cells = {}
    for path in sorted(glob.glob(f'{lib_dir}/asap7sc7p5t_*_SS_*.lib*')):
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = direction = None
        with opener(path, 'rt') as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {'inputs': [], 'outputs': {}})
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r'direction\s*:\s*(\w+)', line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == 'input' and pin not in cells[cell]['inputs']:
                        cells[cell]['inputs'].append(pin)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and direction == 'output':
                    cells[cell]['outputs'][pin] = match.group(1)
    return cells


COMPILED = {}


def compile_function(text):
    """A Liberty function as a Python expression on bit vectors"""
    if text in COMPILED:
        return COMPILED[text]
    expr = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expr = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expr)
    COMPILED[text] = compile(f'({expr}) & MASK', text, 'eval')
    return COMPILED[text]


def bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in text[1:-1].split(',') if part.strip()]
    return [text] if text else []


def read_netlist(path):
    """Cells with their pins, assigns and ports of a flat netlist"""
    text = open(path).read()
    header_end = text.index(');') + 2
    header = text[:header_end]
    body = text[header_end:]
    cells = {}
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in KEYWORDS:
            continue
        connections = []
        for pin, net in PIN.findall(pins):
            nets = bits(net)
            for index, bit in enumerate(reversed(nets)):
                connections.append((pin if len(nets) == 1 else f'{pin}[{index}]', bit.lstrip('\\')))
        cells[name.lstrip('\\')] = (kind, connections)
    assigns = {left.lstrip('\\'): right.lstrip('\\')
               for left, right in re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)}
    inputs, outputs = [], []
    for direction, width, names in re.findall(r'^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                expanded = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
            else:
                expanded = [name]
            (inputs if direction == 'input' else outputs).extend(expanded)
    return cells, assigns, inputs, outputs


def random_word(key, width):
    digest = b''
    counter = 0
    while len(digest) * 8 < width:
        digest += hashlib.sha256(f'{key}#{counter}'.encode()).digest()
        counter += 1
    return int.from_bytes(digest, 'little') & ((1 << width) - 1)


def leaf_value(key):
    """Random bits, a block each at ones densities from 1/32 to 31/32"""
    value = 0
    for block, (depth, invert) in enumerate([(1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (2, 1), (3, 1), (4, 1),
                                             (5, 1), (1, 0), (2, 0), (3, 0), (4, 1), (3, 1), (2, 1), (1, 0)]):
        word = (1 << BLOCK) - 1
        for round_ in range(depth):
            word &= random_word(f'{key}/{block}/{round_}', BLOCK)
        if invert:
            word ^= (1 << BLOCK) - 1
        value |= word << (block * BLOCK)
    return value


class Netlist:
    """Signatures of every net by bit-parallel random simulation"""

    def __init__(self, path, functions, constants):
        self.cells, self.assigns, self.inputs, self.outputs = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (kind, connections) in self.cells.items():
            if kind.startswith(PHYSICAL):
                continue
            outputs = self.output_pins(kind)
            for pin, net in connections:
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.value = {}
        for port in self.inputs:
            self.value[port] = constants.get(port, leaf_value('port:' + port))
        self.value["1'b0"] = 0
        self.value["1'b1"] = MASK

    def output_pins(self, kind):
        if kind.startswith(SEQUENTIAL):
            return {'QN', 'Q', 'GCLK'} | {f'rd_out[{i}]' for i in range(128)}
        return set(self.functions.get(kind, {}).get('outputs', {}))

    def is_sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def signature(self, net):
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in self.value:
                continue
            if top in self.assigns:
                source = self.assigns[top]
                if source in self.value:
                    self.value[top] = self.value[source]
                elif not expanded:
                    stack.append((top, True))
                    stack.append((source, False))
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.value[top] = leaf_value('undriven:' + top)
                continue
            name, pin = driver
            kind, connections = self.cells[name]
            if kind.startswith(SEQUENTIAL):
                self.value[top] = leaf_value(f'reg:{name}/{pin}')
                continue
            if kind.startswith('TIEHI'):
                self.value[top] = MASK
                continue
            if kind.startswith('TIELO'):
                self.value[top] = 0
                continue
            outputs = self.output_pins(kind)
            inputs = [(p, n) for p, n in connections if p not in outputs]
            if not expanded:
                stack.append((top, True))
                stack.extend((n, False) for _, n in inputs if n not in self.value)
                continue
            function = self.functions[kind]['outputs'][pin]
            values = {p: self.value[n] for p, n in inputs}
            self.value[top] = eval(compile_function(function), {'MASK': MASK}, {'v': values})
        return self.value[net]

    def endpoints(self, skip_ports=()):
        """Inputs of registers, clock gates and macros, and output ports, by name"""
        result = {}
        for name, (kind, connections) in self.cells.items():
            if not kind.startswith(SEQUENTIAL):
                continue
            for pin, net in connections:
                if pin in self.output_pins(kind) or pin in ('CLK', 'clk') or pin in SCAN_PINS and kind.startswith('SDF'):
                    continue
                result[f'{name}/{pin}'] = (net, self.signature(net))
        for port in self.outputs:
            if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
                result['port:' + port] = (port, self.signature(port))
        return result


def smt_of(function, names):
    """A Liberty function in SMT-LIB, with pins replaced by names"""
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^]', function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == '!':
            return f'(not {primary()})'
        if token == '(':
            value = disjunction()
            position += 1
            return value
        return names[token]

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ('*', '^'):
            operator = tokens[position]
            position += 1
            right = primary()
            terms = [f'(xor {terms[0]} {right})'] if operator == '^' and len(terms) == 1 else terms + [right]
        return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

    def disjunction():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == '+':
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

    return disjunction()


def cone_smt(netlist, net, prefix, constants, lines, leaves, done):
    """Definitions of a net's cone, down to registers, macros and ports"""
    stack = [(net, False)]
    while stack:
        top, expanded = stack.pop()
        if top in done:
            continue
        if top in netlist.assigns:
            source = netlist.assigns[top]
            if source in done:
                done[top] = done[source]
            elif not expanded:
                stack.extend([(top, True), (source, False)])
            continue
        driver = netlist.driver.get(top)
        if top in constants:
            done[top] = 'true' if constants[top] else 'false'
            continue
        if top in ("1'b0", "1'b1"):
            done[top] = 'true' if top == "1'b1" else 'false'
            continue
        if driver is None or netlist.cells[driver[0]][0].startswith(SEQUENTIAL):
            leaf = 'leaf_' + re.sub(r'\W', '_', top if driver is None else '/'.join(driver))
            leaves.add(leaf)
            done[top] = leaf
            continue
        name, pin = driver
        kind, connections = netlist.cells[name]
        if kind.startswith('TIEHI') or kind.startswith('TIELO'):
            done[top] = 'true' if kind.startswith('TIEHI') else 'false'
            continue
        outputs = netlist.output_pins(kind)
        inputs = [(p, n) for p, n in connections if p not in outputs]
        if not expanded:
            stack.append((top, True))
            stack.extend((n, False) for _, n in inputs if n not in done)
            continue
        symbol = f'{prefix}{len(done)}'
        expression = smt_of(netlist.functions[kind]['outputs'][pin], {p: done[n] for p, n in inputs})
        lines.append(f'(define-fun {symbol} () Bool {expression})')
        done[top] = symbol
    return done[net]


def prove_equal_inverted(frozen, frozen_net, changed, changed_net, constants, timeout=120):
    """True when the changed net is the complement of the frozen one"""
    import subprocess
    lines, leaves = [], set()
    held = {port: bool(value) for port, value in constants.items()}
    left = cone_smt(frozen, frozen_net, 'f', held, lines, leaves, {})
    right = cone_smt(changed, changed_net, 'c', held, lines, leaves, {})
    text = '\n'.join([f'(declare-const {leaf} Bool)' for leaf in sorted(leaves)] + lines
                     + [f'(assert (= {left} {right}))', '(check-sat)'])
    result = subprocess.run(['z3', '-in', f'-T:{timeout}'], input=text, capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[:1]
    if answer in (['unsat'], ['sat']):
        return answer == ['unsat']
    raise RuntimeError(f'z3 gave no answer for {changed_net}: {result.stdout.strip()} {result.stderr.strip()}')


def prove_equal(frozen, frozen_net, changed, changed_net, constants, timeout=120):
    """True when both nets have one function of the shared leaves (z3)"""
    import subprocess
    lines, leaves = [], set()
    held = {port: bool(value) for port, value in constants.items()}
    left = cone_smt(frozen, frozen_net, 'f', held, lines, leaves, {})
    right = cone_smt(changed, changed_net, 'c', held, lines, leaves, {})
    text = '\n'.join([f'(declare-const {leaf} Bool)' for leaf in sorted(leaves)] + lines
                     + [f'(assert (not (= {left} {right})))', '(check-sat)'])
    result = subprocess.run(['z3', '-in', f'-T:{timeout}'], input=text, capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[:1]
    if answer == ['unsat']:
        return True
    if answer == ['sat']:
        return False
    raise RuntimeError(f'z3 gave no answer for {changed_net}: {result.stdout.strip()} {result.stderr.strip()}')


def tcl_value(value):
    """A JSON value as a Tcl word: dicts and lists become braced lists"""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(k)} {tcl_value(v)}' for k, v in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if re.fullmatch(r'[\w.$\[\]/:\'-]+', text) and '{' not in text:
        return '{' + text + '}'
    raise ValueError(f'no Tcl word for {text!r}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('frozen', help='netlist of the frozen layout')
    parser.add_argument('changed', help='synthesized netlist of the changed RTL')
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--hold', action='append', default=[], help='PORT=0|1 held in both netlists')
    parser.add_argument('--skip-port', action='append', default=[], help='output ports left out (regular expression)')
    parser.add_argument('--patch', help='patch for the layout, as a Tcl dictionary')
    args = parser.parse_args()

    print('logic_diff: reading the cell functions', flush=True)
    functions = read_functions(args.lib_dir)
    constants = {}
    for item in args.hold:
        port, value = item.split('=')
        constants[port] = MASK if value == '1' else 0
    print(f'logic_diff: reading {args.frozen}', flush=True)
    frozen = Netlist(args.frozen, functions, constants)
    print(f'logic_diff: reading {args.changed}', flush=True)
    changed = Netlist(args.changed, functions, constants)

    frozen_ends = frozen.endpoints(args.skip_port)
    changed_ends = changed.endpoints(args.skip_port)
    known = {}
    for net in list(frozen.driver) + frozen.inputs:
        value = frozen.signature(net)
        known.setdefault(value, []).append(net)
    inverted = {MASK ^ value: nets for value, nets in known.items()}

    added = sorted(e for e in changed_ends if e not in frozen_ends)
    missing = sorted(e for e in frozen_ends if e not in changed_ends)
    new_registers = sorted({e.split('/')[0] for e in added if not e.startswith('port:')})

    # nets that read a new register, whatever random inputs show
    # A new register's term can hide behind a decode that random values seldom open, such as a register
    # address, so reaching one counts as a change.
    reads_new = set()
    front = [net for name in new_registers for pin, net in changed.cells[name][1]
             if pin in changed.output_pins(changed.cells[name][0])]
    while front:
        net = front.pop()
        if net in reads_new:
            continue
        reads_new.add(net)
        for load, pin in changed.loads.get(net, []):
            kind = changed.cells[load][0]
            if kind.startswith(SEQUENTIAL):
                continue
            front.extend(n for p, n in changed.cells[load][1] if p in changed.output_pins(kind))
    differing = []
    proved = []
    for end in sorted(e for e in changed_ends if e in frozen_ends):
        if changed_ends[end][1] != frozen_ends[end][1]:
            differing.append(end)
        elif changed_ends[end][0] in reads_new:
            if prove_equal(frozen, frozen_ends[end][0], changed, changed_ends[end][0], constants):
                proved.append(end)
            else:
                differing.append(end)
    print(f'logic_diff: proved unchanged although they read a new register: {" ".join(proved) or "none"}')

    checked = {}

    def proved_candidates(net, candidates, invert):
        """Frozen nets that z3 proves equal to a net of the changed netlist, or to its complement"""
        if (net, invert) not in checked:
            good = []
            for candidate in candidates[:8]:
                target = candidate
                if invert:
                    proved = prove_equal_inverted(frozen, candidate, changed, net, constants)
                else:
                    proved = prove_equal(frozen, candidate, changed, net, constants)
                if proved:
                    good.append(target)
            checked[(net, invert)] = good
        return checked[(net, invert)]


    # walk back from the new and changed endpoints to logic the frozen netlist has
    # A net matches frozen logic only when z3 proves it, since random values can miss a rare term.
    order = []
    state = {}
    need_inverter = set()

    def visit(net):
        stack = [(net, False)]
        while stack:
            top, done = stack.pop()
            if done:
                order.append(top)
                state[top] = 'new'
                continue
            if top in state:
                continue
            value = changed.signature(top)
            if top in reads_new:
                pass
            elif value in known and proved_candidates(top, known[value], False):
                state[top] = 'old'
                continue
            elif value in inverted and proved_candidates(top, inverted[value], True):
                state[top] = 'inverted'
                need_inverter.add(top)
                continue
            driver = changed.driver.get(top)
            if driver is None or changed.is_sequential(driver[0]):
                state[top] = 'register'
                continue
            state[top] = 'visiting'
            stack.append((top, True))
            kind, connections = changed.cells[driver[0]]
            outputs = changed.output_pins(kind)
            for pin, source in connections:
                if pin not in outputs and source not in state:
                    stack.append((source, False))

    for end in added + differing:
        visit(changed_ends[end][0])

    def source(net):
        kind = state.get(net)
        if kind == 'old':
            return {'old': checked[(net, False)]}
        if kind == 'inverted':
            return {'inverted': checked[(net, True)]}
        if kind == 'register':
            return {'register': '/'.join(changed.driver[net])}
        return {'new': net}

    cells = []
    for net in order:
        name, pin = changed.driver[net]
        kind, connections = changed.cells[name]
        cells.append({'name': name, 'master': kind, 'output': pin, 'net': net,
                      'inputs': {p: source(n) for p, n in connections if p not in changed.output_pins(kind)}})
    registers = []
    for name in new_registers:
        kind, connections = changed.cells[name]
        pins = dict(connections)
        clock = pins.get('CLK')
        clock_driver = changed.driver.get(clock)
        registers.append({'name': name, 'master': kind, 'd': source(pins['D']),
                          'clock': clock if clock_driver is None else '/'.join(clock_driver),
                          'loads': sorted(f'{load}/{pin}' for load, pin in changed.loads.get(pins['QN'], [])),
                          'qn': pins['QN']})
    endpoints = {end: source(changed_ends[end][0]) for end in differing}

    kinds = {}
    for cell in cells:
        function = re.sub(r'(x\d+(p\d+)?)?_ASAP7_75t_(R|L|SL)$', '', cell['master'])
        kinds[function] = kinds.get(function, 0) + 1
    print(f'logic_diff: {len(frozen.cells)} cells in the frozen netlist, {len(changed.cells)} in the changed one')
    print(f'logic_diff: endpoints compared {len(changed_ends)}, added {len(added)}, missing {len(missing)}, '
          f'changed {len(differing)}')
    print(f'logic_diff: registers added {len(new_registers)}: {" ".join(new_registers)}')
    print(f'logic_diff: endpoints changed: {" ".join(differing)}')
    if missing:
        print(f'logic_diff: endpoints missing from the changed netlist: {" ".join(missing[:20])}')
    reused = [key for key, value in checked.items() if value]
    refuted = [key for key, value in checked.items() if not value]
    print(f'logic_diff: {len(reused)} frozen nets reused, each proved equal by z3; '
          f'{len(refuted)} random matches refuted by z3 and rebuilt')
    print(f'logic_diff: the difference needs {len(new_registers)} registers, {len(cells)} gates '
          f'({", ".join(f"{k} {v}" for k, v in sorted(kinds.items()))}) and {len(need_inverter)} inverters')
    if args.patch:
        with open(args.patch, 'w') as handle:
            handle.write('# Logic difference for the layout, written by eco/logic_diff.py\n')
            for key, value in (('cells', cells), ('registers', registers), ('endpoints', endpoints)):
                handle.write(f'dict set patch {key} {tcl_value(value)}\n')
        print(f'logic_diff: patch written to {args.patch}')
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
