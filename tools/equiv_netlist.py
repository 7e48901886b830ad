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
        paths = {top: ''}
        defined = set(re.findall(r'^module (\w+)', text, re.M))
        for module, instance in re.findall(r'^\s*(\w+)\s+(\w+)\s*\(', text, re.M):
            if module in defined:
                paths.setdefault(module, instance + '.')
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
def unit_cut(units_path, unit, instance, reference_path, out_dir, glue_path):
    units = open(units_path).read()
    cells = module_match(units, unit).group(0)
    cell_ports = port_declarations(cells)
    rtl = module_match(open(reference_path).read(), unit).group(0)
    rtl_ports = port_declarations(rtl)
    rtl_kind = {name: kind for kind, name, width in rtl_ports}
    rtl_width = {name: width for kind, name, width in rtl_ports}
    wire_width = dict(rtl_width)
    for high, name in re.findall(r'^\s*wire\s+(?:\[(\d+):0\]\s+)?(\\\S+ |\w+)\s*;', rtl, re.M):
        wire_width[name.strip()] = int(high) + 1 if high else 0

    top = module_match(units, 'pdu').group(0)
    placed = re.search(r'^\s*%s\s+%s\s*\((.*?)\);' % (unit, re.escape(instance)), top, re.S | re.M)
    if not placed:
        fail('the top has no %s %s' % (unit, instance))
    pins = {name.strip(): net.strip() for name, net in re.findall(r'\.(\\\S+ |\w+)\s*\((.*?)\)\s*(?:,|$)', placed.group(1), re.S)}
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
            fail('%s: input %s has no source among the ports of the RTL' % (unit, name))
        connections.append((name, mapped[0]))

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

    header = re.search(r'^module %s\s*\((.*?)\);' % unit, rtl, re.S | re.M).group(1)
    lines = ['module %s(%s);' % (unit, ' '.join(header.split()))]
    lines += [line for line in rtl.split('\n') if re.match(r'\s*(input|output)\b', line)]
    lines += assigns
    lines.append('  %s_cells u_cells (' % unit)
    lines.append(',\n'.join('    .%s (%s)' % (pin + ' ' if pin.startswith('\\') else pin, net) for pin, net in connections))
    lines += ['  );', 'endmodule', '']
    open('%s/%s_adapter.v' % (out_dir, unit), 'w').write('\n'.join(lines))

    renamed = cells.replace('module %s(' % unit, 'module %s_cells(' % unit, 1)
    open('%s/%s_cells.v' % (out_dir, unit), 'w').write(renamed)
    box = [renamed[:renamed.index(';') + 1]]
    box += [line for line in renamed.split('\n') if re.match(r'\s*(input|output)\b', line)]
    open('%s/%s_box.v' % (out_dir, unit), 'w').write('(* blackbox *)\n' + '\n'.join(box) + '\nendmodule\n')

    # The box takes the adapter's instance name, so that it pairs with the box inside the adapter.
    glue = open(glue_path).read()
    if cells not in glue:
        fail('%s holds no module %s' % (glue_path, unit))
    glue, count = re.subn(r'^(\s*)%s\s+%s\s*\(' % (unit, re.escape(instance)), r'\1%s_cells \\%s.u_cells  (' % (unit, instance), glue.replace(cells, ''), flags=re.M)
    if count != 1:
        fail('the top has not exactly one %s %s' % (unit, instance))
    open('%s/glue.v' % out_dir, 'w').write(glue)
    print('%s: %d ports, %d outputs wired as in the RTL' % (unit, len(connections), len(assigns)))


if __name__ == '__main__':
    if len(sys.argv) < 2:
        fail('usage: equiv_netlist.py scan-out|names|unit ...')
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == 'scan-out' and len(arguments) == 3:
        drop_scan_out(*arguments)
    elif command == 'names' and len(arguments) >= 2 and len(arguments) % 3 == 2:
        register_names(arguments[0], arguments[1], [arguments[i:i + 3] for i in range(2, len(arguments), 3)])
    elif command == 'unit' and len(arguments) == 6:
        unit_cut(*arguments)
    else:
        fail('bad arguments for %s' % command)
