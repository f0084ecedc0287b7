#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict


class Findings:
    """Failures of one check, printed as they are found."""

    def __init__(self, name):
        self.name = name
        self.count = 0

    def fail(self, message):
        self.count += 1
        if self.count <= 40:
            print(f'FAIL {self.name}: {message}')

    def verdict(self, summary):
        if self.count:
            print(f'FAIL {self.name}: {self.count} problems ({summary})')
            return 1
        print(f'PASS {self.name}: {summary}')
        return 0


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def bits(name, width, low=0):
    return [name] if width == 1 and low == 0 else [f'{name}[{bit}]' for bit in range(low, low + width)]


# NETLIST
# The flat netlists that OpenROAD writes: one module, escaped names ending in
# a space, bus pins of macros as concatenations from the top bit down.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield 'name', escaped
        elif word is not None:
            yield 'name', word
        elif number is not None:
            yield 'number', number
        else:
            yield 'mark', mark


class Netlist:
    def __init__(self, path):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
        modules = re.findall(r'^\s*module\s', text, re.M)
        if len(modules) != 1:
            sys.exit(f'check_views: {path} has {len(modules)} modules, expected one flat module')
        self.ports = {}
        self.nets = set()
        self.instances = {}
        self.read = set()
        self.connections = defaultdict(int)
        statements = text.split(';')
        header = list(tokens(statements[0]))
        if len(header) < 2 or header[0] != ('name', 'module') or header[1][0] != 'name':
            sys.exit(f'check_views: {path} does not start with a module')
        self.module = header[1][1]
        for statement in statements[1:]:
            words = list(tokens(statement))
            if not words or words == [('name', 'endmodule')]:
                continue
            self.statement(words, path)

    def statement(self, words, path):
        kind = words[0][1]
        if kind in ('input', 'output', 'inout', 'wire'):
            rest = words[1:]
            ranged = rest[:1] == [('mark', '[')]
            if ranged:
                high, low = int(rest[1][1]), int(rest[3][1])
                width, low, rest = abs(high - low) + 1, min(high, low), rest[5:]
            for name in (value for token, value in rest if token == 'name'):
                for bit in [f'{name}[{bit}]' for bit in range(low, low + width)] if ranged else [name]:
                    self.nets.add(bit)
                    if kind != 'wire':
                        self.ports[bit] = kind
            return
        if kind == 'assign':
            self.read.update(self.references(words[1:])[1:])
            return
        if len(words) < 3 or words[1][0] != 'name' or words[2] != ('mark', '('):
            sys.exit(f'check_views: {path}: unparsed statement {" ".join(value for _, value in words[:8])}')
        master, name = kind, words[1][1]
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ('mark', '.'):
                pin = words[position + 1][1]
                close = self.matching(words, position + 2)
                nets = self.references(words[position + 3:close])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f'{pin}[{len(nets) - 1 - index}]'] = net
                self.read.update(nets)
                for net in nets:
                    self.connections[net] += 1
                position = close + 1
            else:
                position += 1
        self.instances[name] = (master, pins)

    @staticmethod
    def matching(words, start):
        depth = 0
        for position in range(start, len(words)):
            if words[position] == ('mark', '('):
                depth += 1
            elif words[position] == ('mark', ')'):
                depth -= 1
                if depth == 0:
                    return position
        raise ValueError('unbalanced connection')

    @staticmethod
    def references(words):
        """Net names in an expression: names with an optional bit select."""
        nets = []
        position = 0
        while position < len(words):
            token, value = words[position]
            if token == 'name':
                if position + 3 < len(words) and words[position + 1] == ('mark', '['):
                    nets.append(f'{value}[{words[position + 2][1]}]')
                    position += 4
                    continue
                nets.append(value)
            elif token == 'number' and "'" in value:
                nets.append(value)
            position += 1
        return nets


# LIBERTY
# write_timing_model puts one statement on each line.
def read_liberty(path):
    cells = {}
    stack = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith('/*'):
            continue
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if group:
            stack.append([group.group(1), group.group(2), {}])
            if group.group(1) == 'cell':
                cells[group.group(2)] = {'pins': {}, 'arcs': []}
            continue
        if text == '}':
            if not stack:
                sys.exit(f'check_views: {path}:{number}: unbalanced brace')
            kind, name, attributes = stack.pop()
            cell = next((cells[entry[1]] for entry in stack if entry[0] == 'cell'), None)
            if cell is None:
                continue
            if kind == 'pin':
                cell['pins'][name] = attributes
            elif kind == 'timing':
                pin = next(entry[1] for entry in reversed(stack) if entry[0] == 'pin')
                cell['arcs'].append((pin, attributes.get('related_pin', ''), attributes.get('timing_type', '')))
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$', text)
        if attribute:
            if stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            continue
        if re.match(r'^\w+\s*\(.*\)\s*;?$', text):
            continue
        sys.exit(f'check_views: {path}:{number}: unparsed line: {text}')
    if stack:
        sys.exit(f'check_views: {path} ends inside {stack[-1][0]}')
    return cells


def check_liberty(args):
    findings = Findings(f'liberty {args.level}')
    netlist = Netlist(args.netlist)
    physical = Netlist(args.physical)
    supplies = set(physical.ports) - set(netlist.ports)
    lost = sorted(set(netlist.ports) - set(physical.ports))
    if lost:
        findings.fail(f'ports of the logical netlist missing from the physical one: {lost[:5]}')
    held = set(args.no_arcs)
    arc_sets = {}
    for path in args.liberty:
        cells = read_liberty(path)
        name = path.rsplit('/', 1)[-1]
        if list(cells) != [netlist.module]:
            findings.fail(f'{name} has cells {list(cells)}, expected {netlist.module} alone')
            continue
        cell = cells[netlist.module]
        pins = cell['pins']
        for port, direction in netlist.ports.items():
            if port not in pins:
                findings.fail(f'{name} has no pin {port}')
            elif pins[port].get('direction') != direction:
                findings.fail(f'{name}: {port} is {pins[port].get("direction")}, the netlist has {direction}')
        for pin in pins:
            if pin not in netlist.ports and pin not in supplies:
                findings.fail(f'{name}: pin {pin} is no port of the netlist')
        clocks = {pin for pin, attributes in pins.items() if attributes.get('clock') == 'true'}
        arcs = set(cell['arcs'])
        arc_sets[name] = arcs
        timed = defaultdict(set)
        for pin, related, kind in arcs:
            timed[pin].add(kind)
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                if pin not in clocks:
                    findings.fail(f'{name}: clock tree arc on {pin}, which is no clock pin')
            elif pin in supplies or related in supplies:
                findings.fail(f'{name}: arc {kind} between {related} and supply pin {pin}')
            elif related not in netlist.ports or pin not in netlist.ports:
                findings.fail(f'{name}: arc {kind} from {related} to {pin}, which are not both ports')
            elif kind.startswith(('setup', 'hold', 'recovery', 'removal')):
                if related not in clocks or netlist.ports[pin] != 'input':
                    findings.fail(f'{name}: check {kind} on {pin} against {related}, which is no clock pin')
            elif kind in ('rising_edge', 'falling_edge'):
                if related not in clocks or netlist.ports[pin] != 'output':
                    findings.fail(f'{name}: {kind} arc to {pin} from {related}, which is no clock pin')
            elif kind in ('combinational', ''):
                if netlist.ports[related] != 'input' or netlist.ports[pin] != 'output':
                    findings.fail(f'{name}: combinational arc from {related} to {pin}')
        for port, direction in netlist.ports.items():
            if port in clocks:
                continue
            kinds = timed.get(port, set())
            if direction == 'output' and not kinds & {'rising_edge', 'falling_edge', 'combinational', ''}:
                findings.fail(f'{name}: output {port} has no delay arc')
            if direction == 'input':
                drives = any(related == port for _, related, _ in arcs)
                checked = any(kind.startswith(('setup', 'hold', 'recovery', 'removal')) for kind in kinds)
                if not (checked or drives) and port in netlist.read and port not in held:
                    findings.fail(f'{name}: input {port} is read in the netlist but has no arc')
                if (checked or drives) and port in held:
                    findings.fail(f'{name}: input {port} is held, but has arcs')
    if len(set(map(frozenset, arc_sets.values()))) > 1:
        counts = ', '.join(f'{name} {len(arcs)}' for name, arcs in arc_sets.items())
        findings.fail(f'the corners have different arcs ({counts})')
    quiet = sorted(port for port, direction in netlist.ports.items()
                   if direction == 'input' and port not in netlist.read)
    return findings.verdict(f'{len(netlist.ports)} ports and {len(supplies)} supplies in {len(args.liberty)} views, '
                            f'{max(map(len, arc_sets.values()), default=0)} arcs each; unread inputs {quiet or "none"}')


# SPEF
def check_spef(args):
    findings = Findings(f'spef {args.level}')
    netlist = Netlist(args.netlist)
    groups = defaultdict(list)
    for path in args.spef:
        digest = hashlib.sha256()
        with open(path, 'rb') as file:
            for chunk in iter(lambda: file.read(1 << 24), b''):
                digest.update(chunk)
        groups[digest.hexdigest()].append(path)
    # A net that joins two pins, or a pin and a port, is routed and must
    # have its parasitics.
    joined = {net for net, count in netlist.connections.items() if count + (net in netlist.ports) >= 2}
    nets = set()
    for paths in groups.values():
        nets = spef_names(paths[0], netlist, findings)
        for net in sorted(joined - nets)[:10]:
            findings.fail(f'{paths[0].rsplit("/", 1)[-1]} has no parasitics for net {net}')
    return findings.verdict(f'{len(nets)} nets in {len(args.spef)} files ({len(groups)} distinct), '
                            f'{len(joined)} nets that join two pins in the netlist')


def spef_names(path, netlist, findings):
    name = path.rsplit('/', 1)[-1]
    names = {}
    section = None
    ports = {}
    net = None
    found = set()
    directions = {'I': 'input', 'O': 'output', 'B': 'inout'}
    for number, line in enumerate(open(path), 1):
        if line.startswith('*'):
            words = line.split()
            keyword = words[0]
            if keyword == '*DESIGN' and words[1].strip('"') != netlist.module:
                findings.fail(f'{name} is the design {words[1]}, the netlist {netlist.module}')
            elif keyword in ('*NAME_MAP', '*PORTS', '*CONN', '*CAP', '*RES', '*END'):
                section = keyword
                if keyword == '*END':
                    net = None
            elif keyword == '*D_NET':
                net = unescape(names.get(words[1], words[1]))
                found.add(net)
                if net not in netlist.nets:
                    findings.fail(f'{name}:{number}: net {net} is not in the netlist')
            elif section == '*NAME_MAP' and keyword[1:].isdigit():
                names[keyword] = words[1]
            elif section == '*PORTS' and len(words) == 2 and keyword[1:].isdigit():
                ports[unescape(names.get(keyword, keyword))] = directions.get(words[1])
            elif section == '*CONN' and keyword in ('*P', '*I'):
                spef_connection(name, number, words, names, net, netlist, findings)
            continue
        if section == '*PORTS' and line.strip():
            port, direction = line.split()
            ports[unescape(port)] = directions.get(direction)
    if ports != netlist.ports:
        extra = sorted(set(ports) - set(netlist.ports))
        missing = sorted(set(netlist.ports) - set(ports))
        turned = sorted(port for port in set(ports) & set(netlist.ports) if ports[port] != netlist.ports[port])
        findings.fail(f'{name}: ports differ from the netlist '
                      f'(not in it {extra[:5]}, missing {missing[:5]}, direction {turned[:5]})')
    return found


def spef_connection(name, number, words, names, net, netlist, findings):
    node = words[1]
    if words[0] == '*P':
        port = unescape(names.get(node, node))
        if port not in netlist.ports:
            findings.fail(f'{name}:{number}: port {port} is not in the netlist')
        elif port != net:
            findings.fail(f'{name}:{number}: port {port} on net {net}')
        return
    instance, _, pin = node.rpartition(':')
    instance = unescape(names.get(instance, instance))
    pin = unescape(pin)
    if instance not in netlist.instances:
        findings.fail(f'{name}:{number}: instance {instance} is not in the netlist')
        return
    master, pins = netlist.instances[instance]
    if '*D' in words and words[words.index('*D') + 1] != master:
        findings.fail(f'{name}:{number}: {instance} is {words[words.index("*D") + 1]}, the netlist has {master}')
    if pins.get(pin) != net:
        findings.fail(f'{name}:{number}: {instance}/{pin} is on {pins.get(pin)} in the netlist, on {net} here')


# LEF
def read_lef(path, macro):
    text = open(path).read()
    units = re.search(r'^\s*DATABASE MICRONS (\d+) ;', text, re.M)
    scale = int(units.group(1)) if units else 1000
    body = re.search(rf'^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\s*$', text, re.S | re.M)
    if not body:
        sys.exit(f'check_views: no macro {macro} in {path}')
    size = None
    pins = {}
    obstructions = defaultdict(list)
    current = None
    shapes = None
    layer = None
    for line in body.group(1).split('\n'):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        key = words[0]
        if key == 'SIZE':
            size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif key in ('FOREIGN', 'CLASS', 'SYMMETRY', 'ORIGIN') and current is None:
            if key == 'ORIGIN' and (float(words[1]), float(words[2])) != (0, 0):
                sys.exit(f'check_views: {path}: origin {words[1:3]} is not read')
        elif key == 'PIN':
            current = {'direction': None, 'use': None, 'shapes': []}
            pins[words[1]] = current
        elif key == 'DIRECTION' and current is not None:
            current['direction'] = words[1].lower()
        elif key == 'USE' and current is not None:
            current['use'] = words[1].lower()
        elif key == 'PORT':
            shapes = current['shapes']
        elif key == 'OBS':
            shapes = None
            current = 'OBS'
        elif key == 'LAYER':
            layer = words[1]
        elif key == 'RECT':
            rect = tuple(round(float(value) * scale) for value in words[1:5])
            if current == 'OBS':
                obstructions[layer].append(rect)
            elif shapes is not None:
                shapes.append((layer, rect))
            else:
                sys.exit(f'check_views: {path}: rectangle outside a port: {line.strip()}')
        elif key == 'END':
            if current == 'OBS' or (current is not None and len(words) == 2):
                current = None
            shapes = None
        elif key == 'SHAPE':
            continue
        else:
            sys.exit(f'check_views: {path}: unparsed line: {line.strip()}')
    if size is None:
        sys.exit(f'check_views: {path}: {macro} has no SIZE')
    return size, scale, pins, obstructions


# DEF orientations as rotations counterclockwise after a mirror (W is R90).
ORIENT = {'N': lambda x, y: (x, y), 'S': lambda x, y: (-x, -y), 'FN': lambda x, y: (-x, y),
          'FS': lambda x, y: (x, -y), 'W': lambda x, y: (-y, x), 'E': lambda x, y: (y, -x),
          'FE': lambda x, y: (-y, -x), 'FW': lambda x, y: (y, x)}


def read_def_pins(path):
    text = open(path).read()
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    section = re.search(r'^PINS \d+ ;\n(.*?)^END PINS', text, re.S | re.M)
    if not (die and units and section):
        sys.exit(f'check_views: {path} has no DIEAREA, UNITS or PINS')
    die = tuple(int(value) for value in die.groups())
    pins = {}
    for entry in section.group(1).split(';'):
        head = re.match(r'\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)', entry)
        if not head:
            if entry.strip():
                sys.exit(f'check_views: {path}: unparsed pin {entry.strip()[:80]}')
            continue
        shapes = []
        port = []
        for part in entry[head.end():].split('+')[1:]:
            words = part.split()
            if words == ['PORT']:
                shapes.extend(port)
                port = []
            elif words[0] == 'LAYER' and len(words) == 10:
                port.append((words[1], [int(words[i]) for i in (3, 4, 7, 8)]))
            elif words[0] in ('PLACED', 'FIXED') and len(words) == 6 and words[5] in ORIENT:
                x, y, turn = int(words[2]), int(words[3]), ORIENT[words[5]]
                placed = []
                for layer, (x0, y0, x1, y1) in port:
                    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                    placed.append((layer, (min(ax, bx) + x - die[0], min(ay, by) + y - die[1],
                                           max(ax, bx) + x - die[0], max(ay, by) + y - die[1])))
                port = placed
            else:
                sys.exit(f'check_views: {path}: unparsed pin part {part.strip()[:60]} of {head.group(1)}')
        shapes.extend(port)
        pins[head.group(1)] = {'direction': head.group(2).lower(), 'use': head.group(3).lower(), 'shapes': shapes}
    return die, int(units.group(1)), pins


def check_lef(args):
    import klayout.db as kdb

    findings = Findings(f'lef {args.level}')
    size, scale, pins, obstructions = read_lef(args.lef, args.level)
    die, units, def_pins = read_def_pins(args.def_file)
    if scale != units:
        sys.exit(f'check_views: the LEF has {scale} units a micron, the DEF {units}')
    if size != (die[2] - die[0], die[3] - die[1]):
        findings.fail(f'SIZE {size} is not the die {die}')

    # PINS
    for name in sorted(set(pins) | set(def_pins)):
        if name not in def_pins:
            findings.fail(f'pin {name} is not in the database')
            continue
        if name not in pins:
            findings.fail(f'port {name} of the database has no pin')
            continue
        lef, placed = pins[name], def_pins[name]
        for key in ('direction', 'use'):
            if lef[key] != placed[key]:
                findings.fail(f'pin {name} has {key} {lef[key]}, the database {placed[key]}')
        if sorted(lef['shapes']) != sorted((layer, tuple(rect)) for layer, rect in placed['shapes']):
            findings.fail(f'pin {name} has {len(lef["shapes"])} shapes {lef["shapes"][:2]}, '
                          f'the database {len(placed["shapes"])} {placed["shapes"][:2]}')

    # OBSTRUCTIONS
    # Every shape of the database on a metal layer, its cells' and macros'
    # included, must lie under the abstract's obstruction or pins there.
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.dbu = 1.0 / units
    libraries = [args.tech_lef] + args.cell_lef
    config.lef_files = libraries
    options.lefdef_config = config
    defined = set()
    for path in libraries:
        defined.update(re.findall(r'^MACRO (\S+)', open(path).read(), re.M))
    used = set(re.findall(r'^\s+- \S+ (\S+) \+', re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS',
                                                       open(args.def_file).read(), re.S | re.M).group(1), re.M))
    for master in sorted(used - defined):
        findings.fail(f'no LEF for {master}, which the database places')
    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    metals = re.findall(r'^LAYER (\S+)\s+TYPE ROUTING ;', open(args.tech_lef).read(), re.M)
    by_layer = defaultdict(list)
    for index in layout.layer_indexes():
        name, _, purpose = layout.get_info(index).name.partition('.')
        if name in metals and purpose != 'LABEL':
            by_layer[name].append(index)
    checked = []
    for metal in metals:
        if metal not in by_layer:
            continue
        shapes = kdb.Region()
        for index in by_layer[metal]:
            shapes.insert(top.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        cover = kdb.Region()
        for rect in obstructions.get(metal, []) + [rect for pin in pins.values()
                                                   for layer, rect in pin['shapes'] if layer == metal]:
            cover.insert(kdb.Box(*rect))
        outside = shapes - cover
        checked.append(f'{metal} {shapes.count()}')
        if not outside.is_empty():
            box = outside.bbox()
            corners = (f'({box.left / units:.3f}, {box.bottom / units:.3f}) '
                       f'({box.right / units:.3f}, {box.top / units:.3f})')
            findings.fail(f'{metal}: {outside.count()} parts of the database lie outside the obstruction and pins '
                          f'({outside.area() / units ** 2:.3f} um2, within {corners})')
    return findings.verdict(f'{len(pins)} pins, shapes on {", ".join(checked)} against the obstruction and pins')


# PIN ORDER
SECTIONS = {'chamois': 'Top-level ports', 'chamois_chain': 'Partition ports'}


def read_document(path, level):
    """Ports of a level's section: edge, whether ordered, and groups of bits in order."""
    lines = open(path).read().split('\n')
    title = SECTIONS[level]
    try:
        start = lines.index(title)
    except ValueError:
        sys.exit(f'check_views: no section "{title}" in {path}')
    end = next((index - 1 for index in range(start + 2, len(lines))
                if re.fullmatch(r'-{3,}', lines[index]) and lines[index - 1].strip()), len(lines))
    section = lines[start + 2:end]
    edges = []
    paragraph = []
    index = 0
    while index < len(section):
        line = section[index]
        if re.fullmatch(r'=+( +=+)+', line):
            rows, index = read_table(section, index)
            text = ' '.join(paragraph)
            ordered = re.search(r'\b(South|North|West|East) edge, (west to east|south to north)', text)
            unordered = re.search(r'\bAll on the (south|north|west|east) edge', text)
            if ordered:
                edges.append((ordered.group(1).lower(), True, rows))
            elif unordered:
                edges.append((unordered.group(1), False, rows))
            else:
                sys.exit(f'check_views: a table of "{title}" follows no edge and direction')
            paragraph = []
            continue
        paragraph.append(line)
        index += 1
    if not edges:
        sys.exit(f'check_views: no port table in "{title}"')
    interleaved = re.search(r"slices\s+stand together, chain 0 to the west, I before Q", ' '.join(section))
    return edges, interleaved


def read_table(lines, index):
    """Rows of a simple table as (name, direction, width, function), and the line after it."""
    rule = lines[index]
    columns = [match.span() for match in re.finditer(r'=+', rule)]
    rows = []
    borders = 0
    while index < len(lines) and borders < 3:
        line = lines[index]
        index += 1
        if line == rule:
            borders += 1
            continue
        if borders < 2 or not line.strip():
            continue
        cells = [line[start:end if number < len(columns) - 1 else None].strip()
                 for number, (start, end) in enumerate(columns)]
        name = re.fullmatch(r'``(\w+)``', cells[0])
        if name:
            rows.append([name.group(1), cells[1], int(cells[2]), cells[-1]])
        elif cells[0]:
            sys.exit(f'check_views: unparsed table row: {line.strip()}')
        elif rows:
            rows[-1][3] += ' ' + cells[-1]
    return rows, index


def expected_groups(rows, interleaved):
    """Groups of bits that must stand together, in order, each with its I bits if sliced."""
    slicing = None
    sliced = []
    for name, _, width, function in rows:
        rule = re.search(r'chain k: bits (\d+)k\+(\d+):\1k, I in (\d+):(\d+)', function)
        if rule:
            slicing = (int(rule.group(1)), int(rule.group(4)), int(rule.group(3)))
            sliced.append(name)
        elif slicing and re.search(rf'as ``{sliced[0]}``', function):
            sliced.append(name)
    if sliced and not interleaved:
        sys.exit('check_views: the document slices ports by chain but gives no order for the slices')
    groups = []
    for name, _, width, _ in rows:
        if name not in sliced:
            groups.append((name, bits(name, width), None))
        elif name == sliced[0]:
            step, low, high = slicing
            for chain in range(width // step):
                for bus in sliced:
                    members = bits(bus, step, chain * step)
                    groups.append((f'{bus} chain {chain}', members, set(bits(bus, high - low + 1, chain * step + low))))
    return groups


def monotone(numbers):
    steps = {(later > earlier) - (later < earlier) for earlier, later in zip(numbers, numbers[1:])}
    return len(steps) <= 1 and 0 not in steps


def check_order(args):
    findings = Findings(f'pin order {args.level}')
    with open(args.pins) as file:
        first = file.readline()
        if not first.startswith('# Generated by scripts/pin_order.tcl'):
            findings.fail(f'{args.pins} is not marked as generated')
        rows = list(csv.DictReader(file))
    placed = {row['port']: row for row in rows}
    edges, interleaved = read_document(args.document, args.level)
    stated = {}
    for edge, ordered, table in edges:
        for name, direction, width, _ in table:
            for bit in bits(name, width):
                stated[bit] = (edge, {'in': 'input', 'out': 'output'}.get(direction, direction))
    for bit in sorted(set(placed) - set(stated)):
        findings.fail(f'{bit} is on the layout but not in the document')
    for bit in sorted(set(stated) - set(placed)):
        findings.fail(f'{bit} is in the document but not on the layout')
    for bit in sorted(set(stated) & set(placed)):
        edge, direction = stated[bit]
        if placed[bit]['edge'] != edge:
            findings.fail(f'{bit} is on the {placed[bit]["edge"]} edge, the document puts it on the {edge}')
        if placed[bit]['direction'] != direction:
            findings.fail(f'{bit} is an {placed[bit]["direction"]}, the document has {direction}')
    for edge, ordered, table in edges:
        groups = expected_groups(table, interleaved)
        on_edge = sorted((row for row in rows if row['edge'] == edge), key=lambda row: int(row['order']))
        sequence = [row['port'] for row in on_edge]
        where = {bit: number for number, (_, members, _) in enumerate(groups) for bit in members}
        for label, members, first_half in groups:
            present = [bit for bit in sequence if bit in members]
            if not present:
                continue
            span = sequence[sequence.index(present[0]):sequence.index(present[-1]) + 1]
            strangers = [bit for bit in span if bit not in members]
            if strangers:
                findings.fail(f'{label} is split by {strangers[0]} on the {edge} edge')
            numbers = [int(re.search(r'\[(\d+)\]$', bit).group(1)) for bit in present if bit.endswith(']')]
            if len(numbers) > 1 and not monotone(numbers):
                findings.fail(f'the bits of {label} are out of order on the {edge} edge: {present[:6]}')
            if first_half:
                last_first = max(index for index, bit in enumerate(present) if bit in first_half)
                first_second = min((index for index, bit in enumerate(present) if bit not in first_half),
                                   default=len(present))
                if last_first > first_second:
                    findings.fail(f'{label}: Q bit {present[first_second]} comes before I bit {present[last_first]}')
        if ordered:
            ranks = [where[bit] for bit in sequence if bit in where]
            for earlier, later in zip(ranks, ranks[1:]):
                if later < earlier:
                    findings.fail(f'{groups[later][0]} comes after {groups[earlier][0]} on the {edge} edge, '
                                  f'the document has it first')
                    break
    stated_edges = ', '.join(f'{edge} {"in order" if ordered else "any order"}' for edge, ordered, _ in edges)
    return findings.verdict(f'{len(rows)} ports against {args.document} ({stated_edges})')


def main():
    parser = argparse.ArgumentParser(description='Checks of the hand-off views against their database.')
    commands = parser.add_subparsers(dest='command', required=True)

    lef = commands.add_parser('lef', help='LEF pins and obstructions against the routed DEF')
    lef.add_argument('level')
    lef.add_argument('lef')
    lef.add_argument('def_file')
    lef.add_argument('tech_lef')
    lef.add_argument('cell_lef', nargs='+', help='LEF of every cell and macro that the DEF places')

    liberty = commands.add_parser('liberty', help='Liberty pins and arcs against the netlist ports')
    liberty.add_argument('level')
    liberty.add_argument('netlist')
    liberty.add_argument('physical', help='netlist with supply ports')
    liberty.add_argument('liberty', nargs='+')
    liberty.add_argument('--no-arcs', nargs='*', default=[], help='inputs that the constraints hold constant')

    spef = commands.add_parser('spef', help='SPEF names against the netlist')
    spef.add_argument('level')
    spef.add_argument('netlist')
    spef.add_argument('spef', nargs='+')

    order = commands.add_parser('order', help='pin-order file against the interface document')
    order.add_argument('level', choices=sorted(SECTIONS))
    order.add_argument('pins')
    order.add_argument('document')

    args = parser.parse_args()
    check = {'lef': check_lef, 'liberty': check_liberty, 'spef': check_spef, 'order': check_order}[args.command]
    sys.exit(check(args))


if __name__ == '__main__':
    main()
