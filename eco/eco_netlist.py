#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import random
import sys
import tempfile
from collections import Counter, defaultdict

TOP = 'oystercatcher'
BUFFER = re.compile(r'^sg13g2_buf_\d+$')
FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
GENERATED = re.compile(r'(^|/)_[0-9]+_$')
PHYSICAL = {'bondpad_70x70'}
TIES = {'sg13g2_tiehi': '1', 'sg13g2_tielo': '0'}
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f'eco_netlist: error: {message}', file=sys.stderr)
    sys.exit(1)


def sequential_masters(liberty):
    # every cell of the standard-cell library that stores state or gates a clock
    text = open(liberty).read()
    found = set()
    for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
        name = chunk.split(')', 1)[0].strip().strip('"')
        if re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell', chunk):
            found.add(name)
    return found, cell_names(text)


def cell_names(text):
    return {match.strip('"') for match in re.findall(r'\n\s*cell\s*\(\s*("?[\w]+"?)\s*\)', text)}


def cell_functions(liberty):
    # output pin functions of the combinational cells, on words of WIDTH bits
    text = open(liberty).read()
    functions = {}
    for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
        name = chunk.split(')', 1)[0].strip().strip('"')
        pins = {}
        for pin, body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', chunk, re.S):
            match = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
            if match and re.search(r'direction\s*:\s*"?output', body):
                expression = match.group(1)
                code = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
                code = code.replace('!', '~').replace('*', '&').replace('+', '|')
                code = re.sub(r'\b1\b', 'MASK', code)
                pins[pin] = eval(f'lambda v: ({code}) & MASK', {'MASK': MASK})
        functions[name] = pins
    return functions


def flatten(netlist, libraries, folder):
    out = f'{folder}/{len(os.listdir(folder))}.json'
    script = (f'read_liberty -lib {" ".join(libraries)}; read_verilog {netlist}; '
              f'hierarchy -top {TOP}; setattr -mod -unset keep_hierarchy; '
              f'flatten -separator /; write_json {out}')
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f'yosys could not flatten {netlist}:\n{result.stderr[-2000:]}')
    return json.load(open(out))['modules'][TOP]


def db_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


class Netlist:
    def __init__(self, module, sequential, library):
        self.cells = {}
        self.ports = module['ports']
        self.driver = {}
        self.loads = defaultdict(list)
        self.anchors = {}
        self.names = {}
        for name, cell in module['cells'].items():
            kind = cell['type']
            if kind.startswith('$'):
                if kind == '$scopeinfo':
                    continue
                fail(f'generic cell {kind} ({name}) left in the netlist')
            directions = cell.get('port_directions', {})
            if kind in PHYSICAL:
                continue
            if set(cell['connections']) - set(directions):
                fail(f'no pin directions for {kind} ({name})')
            self.cells[name] = cell
            anchor = kind in sequential or kind not in library
            if anchor:
                key = FLOP_SUFFIX.sub('', name) if kind in sequential else name
                if key in self.anchors:
                    fail(f'two registers share the name {key}')
                self.anchors[key] = name
                self.names[name] = key
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f'{pin}[{index}]'
                    if directions[pin] == 'output':
                        if isinstance(bit, int):
                            self.driver[bit] = (name, label)
                    elif isinstance(bit, int):
                        self.loads[bit].append((name, label))
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry['bits']):
                label = port if len(entry['bits']) == 1 else f'{port}[{index}]'
                if entry['direction'] == 'input' and isinstance(bit, int):
                    self.driver[bit] = ('', label)
                elif isinstance(bit, int):
                    self.loads[bit].append(('', label))
        self.signatures = {}
        self.cell_signatures = {}
        self.values = {}
        self.touched = {}
        self.held = {}
        self.sequential = sequential
        self.wire_names = {}
        for name, entry in module['netnames'].items():
            if entry.get('hide_name') or GENERATED.search(name):
                continue
            for index, bit in enumerate(entry['bits']):
                if isinstance(bit, int) and bit not in self.wire_names:
                    self.wire_names[bit] = name if len(entry['bits']) == 1 else f'{name}[{index}]'

    def is_anchor(self, name):
        return name in self.names

    def is_buffer(self, name):
        return bool(BUFFER.match(self.cells[name]['type']))

    def inputs(self, name):
        cell = self.cells[name]
        for pin in sorted(cell['connections']):
            if cell['port_directions'][pin] == 'output':
                continue
            bits = cell['connections'][pin]
            for index, bit in enumerate(bits):
                yield (pin if len(bits) == 1 else f'{pin}[{index}]'), bit

    def walk(self, bit, memo, leaf, combine):
        # iterative, since adder carries make deep cones
        if not isinstance(bit, int):
            return leaf('const', str(bit))
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                memo[top] = leaf('const', 'x')
            elif source[0] == '':
                memo[top] = leaf('port', source[1])
            elif self.cells[source[0]]['type'] in TIES:
                # the floorplan stage puts a tie cell of its own on each pin
                memo[top] = leaf('const', TIES[self.cells[source[0]]['type']])
            elif self.is_anchor(source[0]):
                memo[top] = leaf('anchor', f'{self.names[source[0]]} {source[1]}')
            else:
                missing = [b for _, b in self.inputs(source[0]) if isinstance(b, int) and b not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                values = {pin: memo[b] if isinstance(b, int) else leaf('const', str(b))
                          for pin, b in self.inputs(source[0])}
                memo[top] = combine(source[0], source[1], values)
            stack.pop()
        return memo[bit]

    def signature(self, bit):
        def combine(name, pin, values):
            if self.is_buffer(name):
                return next(iter(values.values()))
            if name not in self.cell_signatures:
                parts = [self.cells[name]['type']] + [f'{p}={v}' for p, v in sorted(values.items())]
                self.cell_signatures[name] = 'cell ' + hashlib.sha1('|'.join(parts).encode()).hexdigest()
            return self.cell_signatures[name] + ' ' + pin
        return self.walk(bit, self.signatures, lambda kind, label: f'{kind} {label}', combine)

    def word(self, kind, label):
        # the same random words on anchors and ports in both netlists
        name = label.replace(' ', '/')
        if name in self.held:
            kind, label = 'const', self.held[name]
        if kind == 'const':
            return MASK if label == '1' else 0
        return random.Random(f'{kind} {label}').getrandbits(WIDTH)

    def evaluate(self, bit, memo, functions, leaf):
        return self.walk(bit, memo, leaf, lambda name, pin, values: functions[self.cells[name]['type']][pin](values))

    def simulate(self, bit, functions):
        return self.evaluate(bit, self.values, functions, self.word)

    def blif(self, bit, functions):
        # the cone of one bit as BLIF lines over its leaves, output sink
        lines = []
        leaves = set()
        count = [0]

        def leaf(kind, label):
            held = self.held.get(label.replace(' ', '/'))
            if held is not None:
                kind, label = 'const', held
            if kind == 'const' and label in '01':
                return 'const_' + label
            node = re.sub(r'[^\w\[\].$/]', '_', f'{kind}_{label}')
            leaves.add(node)
            return node

        def combine(name, pin, values):
            if self.is_buffer(name):
                return next(iter(values.values()))
            pins = sorted(values)
            words = {p: sum(((j >> i) & 1) << j for j in range(1 << len(pins))) for i, p in enumerate(pins)}
            table = functions[self.cells[name]['type']][pin](words)
            count[0] += 1
            node = f'n{count[0]}'
            lines.append('.names ' + ' '.join(values[p] for p in pins) + f' {node}')
            for j in range(1 << len(pins)):
                if (table >> j) & 1:
                    lines.append(''.join(str((j >> i) & 1) for i in range(len(pins))) + ' 1')
            return node

        top = self.walk(bit, {}, leaf, combine)
        lines.append(f'.names {top} sink')
        lines.append('1 1')
        return leaves, lines

    def rename(self, keys):
        self.anchors = {keys.get(key, key): name for key, name in self.anchors.items()}
        self.names = {name: key for key, name in self.anchors.items()}

    def live(self):
        # anchors whose outputs reach an output port, a pad or a macro; the
        # floorplan stage removes the rest as dead logic
        if hasattr(self, 'alive'):
            return self.alive
        self.alive = set()
        pending = []
        for port, entry in self.ports.items():
            if entry['direction'] != 'input':
                pending += [bit for bit in entry['bits'] if isinstance(bit, int)]
        for name, key in self.names.items():
            if self.cells[name]['type'] not in self.sequential:
                self.alive.add(key)
                pending += [bit for _, bit in self.inputs(name) if isinstance(bit, int)]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen or bit not in self.driver:
                continue
            seen.add(bit)
            name = self.driver[bit][0]
            if not name:
                continue
            if self.is_anchor(name):
                if self.names[name] in self.alive:
                    continue
                self.alive.add(self.names[name])
            pending += [b for _, b in self.inputs(name) if isinstance(b, int)]
        return self.alive

    def reaches(self, bit, fresh):
        return self.walk(bit, self.touched, lambda kind, label: kind == 'anchor' and label.split()[0] in fresh,
                         lambda name, pin, values: any(values.values()))

    def sinks(self):
        # every anchor input and output port, by stable name
        found = {}
        for name in self.names:
            for pin, bit in self.inputs(name):
                found[(self.names[name], pin)] = bit
        for port, entry in self.ports.items():
            if entry['direction'] != 'input':
                for index, bit in enumerate(entry['bits']):
                    found[('', port if len(entry['bits']) == 1 else f'{port}[{index}]')] = bit
        return found


def match_generated(frozen, other, functions, masters=True):
    # Synthesis numbers the registers that it names itself afresh on every run,
    # so they are matched to the frozen ones within their unit and take the
    # frozen names, which the database holds. Random words are compared rather
    # than structural hashes, because synthesis restructures even the units
    # that the patch leaves alone.
    sides = (frozen, other)
    colors = [{key: key.rpartition('/')[0] for key in netlist.anchors if GENERATED.search(key)}
              for netlist in sides]
    if not colors[0] and not colors[1]:
        return 0
    # pins that only one side has, such as scan pins, are left out
    pins = sorted(set.intersection(*({pin for key in color for pin, _ in side.inputs(side.anchors[key])}
                                     for side, color in zip(sides, colors))))

    # split classes by input cones until stable
    count = 0
    while True:
        colors = [refine(netlist, color, pins, functions, masters) for netlist, color in zip(sides, colors)]
        classes = len(set(colors[0].values()) | set(colors[1].values()))
        if classes == count:
            break
        count = classes

    # one frozen and one new register a class
    members = defaultdict(lambda: ([], []))
    for side, color in enumerate(colors):
        for key, value in color.items():
            members[value][side].append(key)
    unmatched = sorted((sorted(pair[0]), sorted(pair[1])) for pair in members.values()
                       if len(pair[0]) != 1 or len(pair[1]) != 1)
    if unmatched:
        lines = [f'  frozen {keys[0] or "none"}, new {keys[1] or "none"}' for keys in unmatched[:20]]
        fail(f'{sum(len(a) + len(b) for a, b in unmatched)} registers with generated names '
             f'cannot be matched one to one, in {len(unmatched)} classes:\n' + '\n'.join(lines))
    other.rename({pair[1][0]: pair[0][0] for pair in members.values()})
    return len(members)


def refine(netlist, color, pins, functions, masters):
    memo = {}

    def leaf(kind, label):
        key, _, pin = label.rpartition(' ')
        if kind == 'anchor' and key in color:
            return netlist.word('generated', f'{color[key]} {pin}')
        return netlist.word(kind, label)

    refined = {}
    for key, previous in color.items():
        name = netlist.anchors[key]
        connections = dict(netlist.inputs(name))
        parts = [previous, netlist.cells[name]['type'] if masters else '']
        for pin in pins:
            bit = connections.get(pin)
            if bit is None:
                parts.append(f'{pin} none')
            elif isinstance(bit, int):
                parts.append(f'{pin} {netlist.evaluate(bit, memo, functions, leaf):x}')
            else:
                parts.append(f'{pin} {bit}')
        refined[key] = hashlib.sha1('|'.join(parts).encode()).hexdigest()
    return refined


def prove_equal(keys, base, base_sinks, eco, eco_sinks, functions):
    # one cec of ABC for each pair of cones, in one session
    proved = set()
    if not keys:
        return proved
    with tempfile.TemporaryDirectory() as folder:
        script = []
        for index, key in enumerate(keys):
            cones = [base.blif(base_sinks[key], functions), eco.blif(eco_sinks[key], functions)]
            inputs = ' '.join(sorted(cones[0][0] | cones[1][0]))
            paths = []
            for side, (_, lines) in zip(('base', 'eco'), cones):
                paths.append(os.path.join(folder, f'{side}{index}.blif'))
                with open(paths[-1], 'w') as out:
                    out.write('.model cone\n' + (f'.inputs {inputs}\n' if inputs else '') + '.outputs sink\n')
                    out.write('.names const_1\n1\n.names const_0\n')
                    out.write('\n'.join(lines) + '\n.end\n')
            script.append(f'cec {paths[0]} {paths[1]}')
        with open(os.path.join(folder, 'cec.abc'), 'w') as out:
            out.write('\n'.join(script) + '\n')
        result = subprocess.run(['yosys-abc', '-F', os.path.join(folder, 'cec.abc')],
                                capture_output=True, text=True)
        verdicts = re.findall(r'^Networks are (.*)$', result.stdout, re.M)
        if len(verdicts) != len(keys):
            fail(f'ABC gave {len(verdicts)} verdicts for {len(keys)} cone pairs')
        for key, verdict in zip(keys, verdicts):
            if verdict.startswith('equivalent'):
                proved.add(key)
    return proved


def explore(eco, base, eco_sinks, changed, existing, by_value, refused, functions):
    # cones of the changed sinks, from the sinks back to signals that the
    # frozen netlist already has, by structure or by a function that ABC proves
    added = {}
    kept = set()
    new_nets = {}
    matched = {}

    def reference(bit):
        signature = eco.signature(bit)
        if signature.startswith('const'):
            value = signature.split()[1]
            if value not in '01':
                fail(f'undriven or unknown signal feeds the change ({signature})')
            return ['tie', value]
        if signature in existing:
            drivers = existing[signature]
            refs = []
            for name, pin in drivers:
                if name == '':
                    return ['port', db_name(pin)]
                if not base.is_anchor(name):
                    kept.add(name)
                refs.append([db_name(name), pin])
            return ['pin', refs]
        name, pin = eco.driver[bit]
        while eco.is_buffer(name) and not eco.is_anchor(name):
            bit = next(b for _, b in eco.inputs(name))
            name, pin = eco.driver[bit]
        if name and not eco.is_anchor(name):
            # the first frozen net of the same words that ABC has not refused
            for frozen_name, frozen_pin, frozen_bit in by_value.get(eco.simulate(bit, functions), []):
                if (bit, frozen_bit) not in refused:
                    matched[bit] = frozen_bit
                    kept.add(frozen_name)
                    return ['pin', [[db_name(frozen_name), frozen_pin]]]
        if name == '':
            fail(f'input port {pin} has no counterpart in the frozen netlist')
        if eco.is_anchor(name) and eco.names[name] in base.anchors:
            fail(f'{name} {pin} drives the change but is not used in the frozen netlist')
        added.setdefault(name, None)
        if (name, pin) not in new_nets:
            new_nets[(name, pin)] = eco.wire_names.get(bit) or (
                f'{name.rsplit("/", 1)[0]}/eco_net_{len(new_nets)}' if '/' in name else f'eco_net_{len(new_nets)}')
        return ['new', db_name(new_nets[(name, pin)])]

    sink_refs = {}
    for key in changed:
        sink_refs[key] = reference(eco_sinks[key])
    done = set()
    while len(done) < len(added):
        for name in [n for n in added if n not in done]:
            done.add(name)
            added[name] = {pin: reference(bit) for pin, bit in eco.inputs(name)}
    return added, kept, new_nets, sink_refs, matched


def prove_nets(pairs, functions):
    # one cec of ABC for each pair of nets (netlist, bit, netlist, bit), in one session
    if not pairs:
        return []
    with tempfile.TemporaryDirectory() as folder:
        script = []
        for index, (first, first_bit, second, second_bit) in enumerate(pairs):
            cones = [first.blif(first_bit, functions), second.blif(second_bit, functions)]
            inputs = ' '.join(sorted(cones[0][0] | cones[1][0]))
            paths = []
            for side, (_, lines) in zip(('base', 'eco'), cones):
                paths.append(os.path.join(folder, f'{side}{index}.blif'))
                with open(paths[-1], 'w') as out:
                    out.write('.model cone\n' + (f'.inputs {inputs}\n' if inputs else '') + '.outputs sink\n')
                    out.write('.names const_1\n1\n.names const_0\n')
                    out.write('\n'.join(lines) + '\n.end\n')
            script.append(f'cec {paths[0]} {paths[1]}')
        with open(os.path.join(folder, 'cec.abc'), 'w') as out:
            out.write('\n'.join(script) + '\n')
        result = subprocess.run(['yosys-abc', '-F', os.path.join(folder, 'cec.abc')],
                                capture_output=True, text=True)
        verdicts = re.findall(r'^Networks are (.*)$', result.stdout, re.M)
        if len(verdicts) != len(pairs):
            fail(f'ABC gave {len(verdicts)} verdicts for {len(pairs)} net pairs')
        return [verdict.startswith('equivalent') for verdict in verdicts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base')
    parser.add_argument('--eco', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out')
    parser.add_argument('--check', help='final netlist of the ECO chip, compared with --eco')
    parser.add_argument('--hold', nargs='*', default=[], help='ports or pad pins held in the check, as u_pad_scan_en/p2c=0')
    args = parser.parse_args()
    if args.check:
        check(args)
        return
    if not args.base or not args.out:
        parser.error('--base and --out are needed for the difference')

    sequential, library = sequential_masters(args.liberty[0])
    with tempfile.TemporaryDirectory() as folder:
        base = Netlist(flatten(args.base, args.liberty, folder), sequential, library)
        eco = Netlist(flatten(args.eco, args.liberty, folder), sequential, library)
    functions = cell_functions(args.liberty[0])
    matched = match_generated(base, eco, functions)

    missing = sorted(set(base.anchors) - set(eco.anchors))
    if missing:
        fail(f'{len(missing)} registers or anchors of the frozen netlist are missing from the new one, '
             f'first {missing[:10]}')
    for key, name in eco.anchors.items():
        if key in base.anchors and eco.cells[name]['type'] != base.cells[base.anchors[key]]['type']:
            if not (eco.cells[name]['type'] in sequential and base.cells[base.anchors[key]]['type'] in sequential):
                fail(f'{key} is {base.cells[base.anchors[key]]["type"]} in the frozen netlist '
                     f'and {eco.cells[name]["type"]} in the new one')

    # signals of the frozen netlist by signature, seen through buffers
    existing = defaultdict(list)
    for bit, (name, pin) in base.driver.items():
        if name and not base.is_anchor(name) and base.is_buffer(name):
            continue
        existing[base.signature(bit)].append((name, pin))

    base_sinks = base.sinks()
    eco_sinks = eco.sinks()
    # A sink changes when it is new, when its cone reaches a new register, or
    # when random words tell the two cones apart. Synthesis restructures units
    # that the patch leaves alone, so a different structure alone is no change.
    fresh = set(eco.anchors) - set(base.anchors)
    changed = []
    candidates = []
    for key, bit in eco_sinks.items():
        if key not in base_sinks:
            changed.append(key)
        elif base.signature(base_sinks[key]) != eco.signature(bit):
            if eco.reaches(bit, fresh) or base.simulate(base_sinks[key], functions) != eco.simulate(bit, functions):
                changed.append(key)
            else:
                candidates.append(key)

    # Random words missed a change at 16 registers of the merge, which only
    # sign-off's equivalence check found (run release-1), so a cone that they
    # cannot tell apart is compared by ABC, and one that ABC does not prove
    # equal counts as changed.
    proved = prove_equal(candidates, base, base_sinks, eco, eco_sinks, functions)
    changed += [key for key in candidates if key not in proved]
    restructured = len(proved)

    # Signals of the frozen netlist by their random words, for the nets that
    # synthesis built afresh with the function of a frozen net (such as a
    # register's old next value, which the patch keeps as a net of its own).
    # A net found so is used only once ABC proves the two cones equal.
    by_value = defaultdict(list)
    for bit, (name, pin) in base.driver.items():
        if not name or base.is_anchor(name) or base.is_buffer(name):
            continue
        value = base.simulate(bit, functions)
        if value not in (0, MASK):
            by_value[value].append((name, pin, bit))

    refused = set()
    proved_nets = set()
    while True:
        added, kept, new_nets, sink_refs, by_function = explore(eco, base, eco_sinks, changed, existing, by_value,
                                                            refused, functions)
        pending = sorted((bit, frozen_bit) for bit, frozen_bit in by_function.items()
                         if (bit, frozen_bit) not in proved_nets)
        equal = prove_nets([(base, frozen_bit, eco, bit) for bit, frozen_bit in pending], functions)
        proved_nets |= {pair for pair, ok in zip(pending, equal) if ok}
        wrong = {pair for pair, ok in zip(pending, equal) if not ok}
        if not wrong:
            break
        refused |= wrong
    reused = len(by_function)

    # clock pins of new registers and gates hang on their peers' leaves
    peers = defaultdict(list)
    for key, bit in base_sinks.items():
        if key[0] and key[1] == 'CLK':
            peers[base.signature(bit)].append(base.anchors[key[0]])

    # frozen cells whose loads are all gone
    gone_pins = {(base.anchors[key[0]] if key[0] else '', key[1]) for key in changed if key in base_sinks}
    removed = set()
    candidates = [base.driver[base_sinks[key]][0] for key in changed
                  if key in base_sinks and isinstance(base_sinks[key], int) and base_sinks[key] in base.driver]
    while candidates:
        name = candidates.pop()
        if not name or name in removed or name in kept or base.is_anchor(name):
            continue
        outputs = [bit for pin, bits in base.cells[name]['connections'].items()
                   if base.cells[name]['port_directions'][pin] == 'output' for bit in bits]
        alive = any((load, pin) not in gone_pins and load not in removed
                    for bit in outputs for load, pin in base.loads.get(bit, []))
        if alive:
            continue
        removed.add(name)
        for _, bit in base.inputs(name):
            if isinstance(bit, int) and bit in base.driver:
                candidates.append(base.driver[bit][0])

    # Registers and clock gates keep their names. Internal names differ from
    # run to run, so new gates are named afresh beside their unit's cells.
    new_names = {}
    for index, name in enumerate(sorted(added)):
        if eco.is_anchor(name):
            new_names[name] = db_name(name)
        else:
            unit = name.rsplit('/', 1)[0] + '/' if '/' in name else ''
            new_names[name] = db_name(f'{unit}eco_cell_{index}')
    new_anchors = [name for name in added if eco.is_anchor(name)]
    groups = {}
    with open(args.out, 'w') as out:
        for name in sorted(removed):
            out.write(f'remove {{{db_name(name)}}} {base.cells[name]["type"]}\n')
        for name in sorted(added):
            out.write(f'cell {{{new_names[name]}}} {eco.cells[name]["type"]}\n')
        for (name, pin), net in sorted(new_nets.items()):
            out.write(f'net {{{db_name(net)}}} {{{new_names[name]}}} {pin}\n')
        for name in sorted(added):
            for pin, ref in sorted(added[name].items()):
                clock = eco.signature(dict(eco.inputs(name))[pin])
                if eco.is_anchor(name) and pin == 'CLK' and clock in peers:
                    if clock not in groups:
                        groups[clock] = len(groups)
                        out.write(f'peers {groups[clock]} {tcl(peers_db(peers[clock]))}\n')
                    out.write(f'clock {{{new_names[name]}}} {pin} {groups[clock]}\n')
                else:
                    out.write(f'connect {{{new_names[name]}}} {pin} {tcl(ref)}\n')
        for key in sorted(changed):
            if key[0] in base.anchors:
                out.write(f'sink {{{db_name(base.anchors[key[0]])}}} {key[1]} {tcl(sink_refs[key])}\n')
            elif key[0] == '':
                fail(f'output port {key[1]} changes, which the database stage does not handle')

    kinds = Counter(eco.cells[name]['type'] for name in added)
    print(f'registers with generated names: {matched} matched')
    print(f'restructured without a change, proved by ABC: {restructured} sinks')
    print(f'changed sinks: {len(changed)} '
          f'({sum(1 for key in changed if key[0] in base.anchors)} on frozen registers or macros)')
    print(f'kept: {len(kept)} cells of the frozen netlist feed the new logic, '
          f'{reused} nets of them found by function and proved by ABC ({len(refused)} refused)')
    print(f'added: {len(added)} cells, {len(new_anchors)} of them registers or clock gates')
    print(f'removed: {len(removed)} cells')
    print('added by master: ' + ', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items())))


def check(args):
    # Every register, macro and output of the new netlist must see the same
    # function in the final netlist: the same values on the same random
    # words, and where the cones differ in structure, equality proved by ABC.
    sequential, library = sequential_masters(args.liberty[0])
    functions = cell_functions(args.liberty[0])
    with tempfile.TemporaryDirectory() as folder:
        eco = Netlist(flatten(args.eco, args.liberty, folder), sequential, library)
        final = Netlist(flatten(args.check, args.liberty, folder), sequential, library)
    for netlist in (eco, final):
        netlist.held = dict(hold.split('=') for hold in args.hold)
    matched = match_generated(final, eco, functions, masters=False)
    final_sinks = final.sinks()
    missing = []
    differ = []
    eco_sinks = {key: bit for key, bit in eco.sinks().items() if key[0] in eco.live() or key[0] == ''}
    candidates = []
    for key, bit in eco_sinks.items():
        if key not in final_sinks:
            missing.append(key)
        elif final.simulate(final_sinks[key], functions) != eco.simulate(bit, functions):
            differ.append(key)
        elif final.signature(final_sinks[key]) != eco.signature(bit):
            candidates.append(key)
    proved = prove_equal(candidates, final, final_sinks, eco, eco_sinks, functions)
    differ += [key for key in candidates if key not in proved]
    print(f'check: {len(candidates)} cones of another structure, {len(proved)} proved equal by ABC')
    print(f'check: {matched} registers with generated names matched')
    print(f'check: {len(eco_sinks)} inputs of registers, macros and outputs that reach an output compared, '
          f'{len(missing)} missing, {len(differ)} different')
    for key in (missing + differ)[:400]:
        print(f'  {key[0] or "port"} {key[1]}')
    if missing or differ:
        fail('the final netlist does not implement the new netlist')


def peers_db(names):
    return [db_name(name) for name in names]


def tcl(value):
    if isinstance(value, list):
        return '{' + ' '.join(tcl(item) for item in value) + '}'
    return '{' + value + '}'


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
