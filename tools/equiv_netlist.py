import re
import sys

FLOP_SUFFIX = r'\$_[A-Z]+_[A-Z0-9]+_'


def fail(message):
    sys.exit('equiv_netlist: %s' % message)


def module_match(text, name):
    match = re.search(r'^module %s\s*\(.*?^endmodule\n' % re.escape(name), text, re.S | re.M)
    if not match:
        fail('no module %s' % name)
    return match


def port_declarations(body):
    ports = []
    pattern = r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |[A-Za-z_]\w*)\s*;'
    for kind, high, low, name in re.findall(pattern, body, re.M):
        if high and int(low) != 0:
            fail('port %s does not start at bit 0' % name)
        ports.append((kind, name.strip(), int(high) + 1 if high else 0))
    return ports


# SCAN OUTPUTS
# The scan outputs exist only in the netlist, so they become plain wires of the level's top.
def drop_scan_out(source, target, top):
    text = open(source).read()
    start = re.search(r'^module %s\s*\(' % re.escape(top), text, re.M)
    if not start:
        fail('%s has no module %s' % (source, top))
    header_end = text.index(');', start.start())
    header, count = re.subn(r',\s*scan_out\b|\bscan_out\s*,\s*', '', text[start.start():header_end], count=1)
    body, declared = re.subn(r'^ *output (\[\d+:0\]) scan_out;', r' wire \1 scan_out;', text[header_end:], count=1, flags=re.M)
    if count != 1 or declared != 1:
        fail('%s: no scan_out port on %s' % (source, top))
    open(target, 'w').write(text[:start.start()] + header + body)


# REGISTER NAMES
# The reference names its registers by cell number and the netlist by register name and cell
# kind (name$_DFF_P_). Both are renamed to the register's name, so the checker pairs them by name.
# A one-bit register of the reference is read as bit 0 of its name.
def register_names(golden_source, golden_target, candidates):
    text = open(golden_source).read()
    widths = {}
    for high, low, name in re.findall(r'^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+ |[A-Za-z_][\w$]*)\s*;', text, re.M):
        widths[name.strip()] = abs(int(high) - int(low)) + 1 if high else 1
    single = set()

    def rename(match):
        parameters, connections = match.group(1), match.group(3)
        output = re.search(r'\.Q\(\s*(\\\S+ |[A-Za-z_][\w$]*)\s*\)', connections)
        if not output:
            fail('register %s of %s drives no plain wire' % (match.group(2), golden_source))
        wire = output.group(1).strip()
        width = int(re.search(r"WIDTH\(32'd(\d+)\)", parameters).group(1))
        if widths.get(wire) != width:
            fail('register %s is %d bits wide, its wire %s' % (wire, width, widths.get(wire)))
        name = wire.lstrip('\\')
        if width == 1:
            single.add(name)
        return '\\$dff  #(%s) \\%s  (%s);' % (parameters, name, connections)

    text, count = re.subn(r'\\\$dff\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);', rename, text, flags=re.S)
    if re.search(r'\\\$(adff|sdff|dffe|dffsr|dlatch)\b', text):
        fail('%s holds a register kind other than $dff' % golden_source)
    open(golden_target, 'w').write(text)
    print('%s: %d registers' % (golden_target, count))

    for source, target, top in candidates:
        text = open(source).read()
        bodies = dict(re.findall(r'^module (\w+)\s*\((.*?)^endmodule', text, re.S | re.M))
        paths = {top: ''}
        pending = [top]
        while pending:
            parent = pending.pop()
            for module, instance in re.findall(r'^\s*(\w+)\s+(\w+)\s*\(', bodies.get(parent, ''), re.M):
                # The adapter's level (u_cells) has no match in the RTL.
                if module in bodies and module not in paths:
                    paths[module] = paths[parent] + ('' if instance == 'u_cells' else instance + '.')
                    pending.append(module)
        pieces = re.split(r'(^module \w+)', text, flags=re.M)
        total = 0
        for index in range(1, len(pieces), 2):
            path = paths.get(pieces[index].split()[1], '')

            def bare(match):
                name = match.group(1) or match.group(2)
                if path + name in single:
                    name += '[0]'
                return '\\%s ' % name

            pattern = r'(?:\\(\S+?)|\b([A-Za-z_]\w*))' + FLOP_SUFFIX + r'(?: |(?=\s*\())'
            pieces[index + 1], count = re.subn(pattern, bare, pieces[index + 1])
            total += count
        open(target, 'w').write(''.join(pieces))
        print('%s: %d flip-flops' % (target, total))


# UNIT CUT
# Synthesis keeps the unit as a module but may change its ports: buses become bits, bits that are
# constant or unread go, and a shared net can come in twice (_port0_). The adapter gives the
# netlist module the ports of the RTL, so that the unit is proved alone against its RTL and the
# top is proved with the unit as a box of the netlist's ports.
# Synthesis also writes a module of its own (unit$1, unit$2) for each further instance, sized for
# its place. Every such copy is proved, and all instances share one box and one adapter, so their
# ports and their wiring to the top must agree.
def unit_cut(units_path, top_name, unit, instance_list, reference_path, out_dir, glue_path):
    units = open(units_path).read()
    top = module_match(units, top_name).group(0)
    listed = instance_list.split(',')
    placed = {}
    for module, instance, body in re.findall(r'^\s*(%s(?:\$\d+)?)\s+(\\\S+ |\w+)\s*\((.*?)\);' % re.escape(unit), top, re.S | re.M):
        placed[instance.strip()] = (module, body)
    if sorted(placed) != sorted(listed) or len(set(listed)) != len(listed):
        fail('%s: the netlist places it as %s, the list names %s' % (unit, ' '.join(sorted(placed)) or 'nothing', ' '.join(listed)))

    variants = []
    for instance in listed:
        if placed[instance][0] not in variants:
            variants.append(placed[instance][0])
    cells = {variant: module_match(units, variant).group(0) for variant in variants}

    def interface(text):
        header = re.search(r'^module \S+\s*\((.*?)\);', text, re.S | re.M).group(1)
        return ' '.join(header.split()), port_declarations(text)

    cell_ports = port_declarations(cells[variants[0]])
    for variant in variants:
        if interface(cells[variant]) != interface(cells[variants[0]]):
            fail('%s and %s have unlike ports, so they cannot share a box' % (variants[0], variant))

    rtl = module_match(open(reference_path).read(), unit).group(0)
    rtl_ports = port_declarations(rtl)
    rtl_kind = {name: kind for kind, name, width in rtl_ports}
    rtl_width = {name: width for kind, name, width in rtl_ports}
    wire_width = dict(rtl_width)
    for high, name in re.findall(r'^\s*wire\s+(?:\[(\d+):0\]\s+)?(\\\S+ |\w+)\s*;', rtl, re.M):
        wire_width[name.strip()] = int(high) + 1 if high else 0

    drivers = {}
    for cell, body in re.findall(r'^\s*([A-Za-z]\w*)\s+(?:\\\S+ |\w+)\s*\((.*?)\);', top, re.S | re.M):
        connections = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body))
        for output in ('Y', 'H', 'L'):
            if output in connections:
                drivers[connections[output]] = (cell, connections)

    # Buffers and pairs of inverters pass a net on unchanged.
    def source(net):
        while net in drivers:
            cell, connections = drivers[net]
            if cell.startswith('TIELO'):
                return "1'b0"
            if cell.startswith('TIEHI'):
                return "1'b1"
            if re.match(r'INV', cell) and connections.get('A') in drivers \
                    and drivers[connections['A']][0].startswith('INV'):
                net = drivers[connections['A']][1]['A']
                continue
            if not re.match(r'(BUF|HB)', cell):
                break
            net = connections['A']
        return net

    def rtl_bit(name):
        match = re.fullmatch(r'\\(\w+)\[(\d+)\]', name)
        if match and match.group(1) in rtl_kind and int(match.group(2)) < rtl_width[match.group(1)]:
            return '%s[%s]' % (match.group(1), match.group(2))
        return None

    # PORTS OF THE NETLIST
    def wiring(instance):
        pins = {name.strip(): net.strip() for name, net in re.findall(r'\.(\\\S+ |\w+)\s*\((.*?)\)\s*(?:,|$)', placed[instance][1], re.S)}
        connections = []
        covered = set()
        for kind, name, width in cell_ports:
            if name in rtl_kind and rtl_width[name] == width and rtl_kind[name] == kind:
                connections.append((name, name))
                covered.update(['%s[%d]' % (name, bit) for bit in range(width)] if width else [name])
                continue
            bit = rtl_bit(name)
            if bit and rtl_kind[bit.split('[')[0]] == kind:
                connections.append((name, bit))
                covered.add(bit)
                continue
            if kind != 'input' or name not in pins:
                fail('%s: port %s of the netlist has no port of the RTL' % (unit, name))
            driver = source(pins[name])
            if driver.startswith("1'b"):
                connections.append((name, driver))
                continue
            twins = [other for other, net in pins.items() if other != name and source(net) == driver]
            mapped = [other for other in twins if rtl_kind.get(other) == 'input' and rtl_width[other] == 0]
            mapped += [rtl_bit(other) for other in twins if rtl_bit(other)]
            if not mapped:
                fail('%s: input %s of %s has no source among the ports of the RTL' % (unit, name, instance))
            connections.append((name, mapped[0]))
        return connections, covered

    connections, covered = wiring(listed[0])
    for instance in listed[1:]:
        if wiring(instance)[0] != connections:
            fail('%s: %s and %s are wired unlike to the top, so they cannot share an adapter' % (unit, listed[0], instance))

    # OUTPUTS THAT THE NETLIST LACKS
    def concatenation(expression):
        bits = []
        items = re.findall(r"(\d+)'h([0-9a-fA-F]+)|(\\\S+ |\w+)(?:\[(\d+)(?::(\d+))?\])?", expression.strip().strip('{}'))
        for size, value, name, high, low in items:
            name = name.strip()
            if size:
                number = int(value, 16)
                bits += ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
            elif high and low:
                bits += ['%s[%d]' % (name, bit) for bit in range(int(high), int(low) - 1, -1)]
            elif high:
                bits.append('%s[%s]' % (name, high))
            elif wire_width.get(name):
                bits += ['%s[%d]' % (name, bit) for bit in reversed(range(wire_width[name]))]
            else:
                bits.append(name)
        return list(reversed(bits))

    # A bit that the netlist lacks is a wire of an input or a constant in the RTL, or a copy of
    # another output that the netlist has (the top then fans that one out). The adapter wires it
    # alike, and the unit's job checks that wiring against the RTL.
    values = {}
    for kind, name, width in rtl_ports:
        driven = re.search(r'^\s*assign %s = (.*?);' % re.escape(name), rtl, re.M) if kind == 'output' else None
        if driven:
            bits = concatenation(driven.group(1))
            if len(bits) == max(width, 1) and not re.search(r'[~&|^?()+-]', driven.group(1)):
                values[name] = bits

    copies = {}
    for name, bits in values.items():
        for index, value in enumerate(bits):
            bit = '%s[%d]' % (name, index) if rtl_width[name] else name
            if bit in covered:
                copies.setdefault(value, bit)

    assigns = []
    for kind, name, width in rtl_ports:
        if kind != 'output':
            continue
        missing = [bit for bit in (['%s[%d]' % (name, b) for b in range(width)] if width else [name]) if bit not in covered]
        if not missing:
            continue
        if name not in values:
            fail('%s: output %s is neither in the netlist nor a plain wire of the RTL' % (unit, missing[0]))
        for bit in missing:
            value = values[name][int(bit.split('[')[1].rstrip(']')) if width else 0]
            if value.startswith("1'b") or rtl_kind.get(value.split('[')[0]) == 'input':
                assigns.append('  assign %s = %s;' % (bit, value))
            elif value in copies:
                assigns.append('  assign %s = %s;' % (bit, copies[value]))
            else:
                fail('%s: output %s is %s, neither an input, a constant nor another output' % (unit, bit, value))

    # ADAPTER, BOX AND COPIES
    # The top's proof reads the adapter around the box. The unit's proof reads the same adapter,
    # renamed, around each copy of the cells.
    def adapter(name, inner):
        header = re.search(r'^module %s\s*\((.*?)\);' % unit, rtl, re.S | re.M).group(1)
        lines = ['module %s(%s);' % (name, ' '.join(header.split()))]
        lines += [line for line in rtl.split('\n') if re.match(r'\s*(input|output)\b', line)]
        lines += assigns
        lines.append('  %s u_cells (' % inner)
        lines.append(',\n'.join('    .%s (%s)' % (pin + ' ' if pin.startswith('\\') else pin, net) for pin, net in connections))
        lines += ['  );', 'endmodule', '']
        return '\n'.join(lines)

    open('%s/%s_adapter.v' % (out_dir, unit), 'w').write(adapter(unit, '%s_cells' % unit))
    first = re.sub(r'^module \S+\(', 'module %s_cells(' % unit, cells[variants[0]], count=1, flags=re.M)
    box = [first[:first.index(';') + 1]]
    box += [line for line in first.split('\n') if re.match(r'\s*(input|output)\b', line)]
    open('%s/%s_box.v' % (out_dir, unit), 'w').write('(* blackbox *)\n' + '\n'.join(box) + '\nendmodule\n')

    proof = []
    copy_list = []
    for index, variant in enumerate(variants):
        proof.append(re.sub(r'^module \S+\(', 'module %s_cells%d(' % (unit, index), cells[variant], count=1, flags=re.M))
        proof.append(adapter('%s_copy%d' % (unit, index), '%s_cells%d' % (unit, index)))
        instance = next(name for name in listed if placed[name][0] == variant)
        copy_list.append('%s_copy%d %s %s' % (unit, index, instance, variant))
    open('%s/%s_copies.v' % (out_dir, unit), 'w').write(''.join(proof))
    open('%s/copies.txt' % out_dir, 'w').write('\n'.join(copy_list) + '\n')

    # The box takes the adapter's instance name, so that it pairs with the box inside the adapter.
    glue = open(glue_path).read()
    for variant in variants:
        if cells[variant] not in glue:
            fail('%s holds no module %s' % (glue_path, variant))
        glue = glue.replace(cells[variant], '')
    for instance in listed:
        pattern = r'^(\s*)%s\s+%s\s*\(' % (re.escape(placed[instance][0]), re.escape(instance))
        glue, count = re.subn(pattern, r'\1%s_cells \\%s.u_cells  (' % (unit, instance), glue, flags=re.M)
        if count != 1:
            fail('the top has not exactly one %s %s' % (unit, instance))
    open('%s/glue.v' % out_dir, 'w').write(glue)
    print('%s: %d instances, %d netlist modules, %d ports, %d outputs wired as in the RTL'
          % (unit, len(listed), len(variants), len(connections), len(assigns)))


# UNITS TOGETHER
# A job proves every copy of each of its units at once. A wrapper holds one instance of the RTL
# module for each copy in the golden, and of the copy's adapter in the candidate, with the ports
# of each instance brought out under its name (u_tag_core_clk).
def bundle(top_name, job, entries):
    name = '%s_units' % top_name
    ports = []
    golden = []
    candidate = []
    clocks = []
    copies = ''
    for entry in entries:
        unit, _, unit_clocks = entry.split(':')
        copies += open('%s/%s/%s_copies.v' % (job, unit, unit)).read()
        rtl = module_match(open('%s/%s/inputs/reference.v' % (job, unit)).read(), unit).group(0)
        unit_ports = port_declarations(rtl)
        for line in open('%s/%s/copies.txt' % (job, unit)).read().split('\n'):
            if not line:
                continue
            copy, instance = line.split()[:2]
            pins = []
            for kind, port, width in unit_ports:
                outer = '%s_%s' % (instance, port)
                ports.append((kind, outer, width))
                pins.append('    .%s (%s)' % (port, outer))
            pins = ',\n'.join(pins)
            golden.append('  %s %s (\n%s\n  );' % (unit, instance, pins))
            candidate.append('  %s %s (\n%s\n  );' % (copy, instance, pins))
            clocks += ['%s_%s' % (instance, clock) for clock in unit_clocks.split(',')]
    if not set(clocks) <= {port for kind, port, width in ports if kind == 'input'}:
        fail('a clock of the list is no input of %s' % name)
    outer_names = [port for kind, port, width in ports]
    if len(set(outer_names)) != len(outer_names):
        fail('two ports of %s take the same name' % name)

    def wrapper(body):
        lines = ['module %s(%s);' % (name, ', '.join(outer_names))]
        lines += ['  %s %s%s;' % (kind, '[%d:0] ' % (width - 1) if width else '', port) for kind, port, width in ports]
        return '\n'.join(lines + body + ['endmodule', ''])

    open('%s/%s.v' % (job, name), 'w').write(wrapper(golden))
    open('%s/candidate.v' % job, 'w').write(copies + wrapper(candidate))
    open('%s/clocks.txt' % job, 'w').write(' '.join(clocks) + '\n')
    print('%s: %d copies, %d ports' % (name, len(golden), len(ports)))


# BOXES OF THE TOP
# Each instance of a unit is a box in both designs, named after the same instance, and no other
# box of the unit is left.
def match_boxes(golden_path, candidate_path, entries):
    for path in (golden_path, candidate_path):
        text = open(path).read()
        for entry in entries:
            unit, instances = entry.split(':')[:2]
            found = sorted(name.strip() for name in re.findall(r'^\s*%s_cells\s+(\\\S+ |\w+)\s*\(' % re.escape(unit), text, re.M))
            wanted = sorted('\\%s.u_cells' % instance for instance in instances.split(','))
            if found != wanted:
                fail('%s boxes %s as %s, not as %s' % (path, unit, ' '.join(found) or 'nothing', ' '.join(wanted)))
    print('%d units boxed alike in both designs' % len(entries))


if __name__ == '__main__':
    if len(sys.argv) < 2:
        fail('usage: equiv_netlist.py scan-out|names|unit|bundle|boxes ...')
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == 'scan-out' and len(arguments) == 3:
        drop_scan_out(*arguments)
    elif command == 'names' and len(arguments) >= 2 and len(arguments) % 3 == 2:
        register_names(arguments[0], arguments[1], [arguments[i:i + 3] for i in range(2, len(arguments), 3)])
    elif command == 'unit' and len(arguments) == 7:
        unit_cut(*arguments)
    elif command == 'bundle' and len(arguments) >= 3:
        bundle(arguments[0], arguments[1], arguments[2:])
    elif command == 'boxes' and len(arguments) >= 3:
        match_boxes(arguments[0], arguments[1], arguments[2:])
    else:
        fail('bad arguments for %s' % command)
