# ------------------------------------------------------------------
# netlist.py
# Reader for flat placed and synthesized netlists
# ------------------------------------------------------------------

import re

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)'
PIN = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
INSTANCE = re.compile(r'^(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)$', re.S)
DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', re.S)
ASSIGN = re.compile(r'^assign\s+(\S+)\s*=\s*(\S+)$')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def clean(name):
    """Bare net name: escaped identifiers lose their backslash."""
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def split_statements(text):
    """Statements of the first module, with comments dropped."""
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    # An escaped identifier ends at whitespace, so ';' inside one is kept.
    statements, current, escaped = [], [], False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == '\\':
            escaped = True
            current.append(char)
        elif char == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
    return statements


class Netlist:
    def __init__(self, path, widths=None):
        self.name = None
        self.ports = {}          # port name -> (direction, msb, lsb)
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: [nets, msb first]}
        self.sinks = {}          # net -> [(instance, pin, bit)]
        self.alias = {}
        self.widths = widths or {}
        with open(path) as handle:
            statements = split_statements(handle.read())
        for statement in statements:
            self._read(statement)

    def _read(self, statement):
        if not statement:
            return
        words = statement.split(None, 1)
        head = words[0]
        if head == 'module':
            self.name = words[1].split('(')[0].strip()
            return
        if head == 'endmodule' or head.startswith('endmodule'):
            return
        match = DECLARATION.match(statement)
        if match and head in ('input', 'output', 'inout'):
            direction, msb, lsb, names = match.groups()
            for name in names.split(','):
                name = clean(name)
                if name:
                    self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            return
        if head in KEYWORDS:
            match = ASSIGN.match(statement)
            if match:
                self.alias[clean(match.group(1))] = clean(match.group(2))
            return
        match = INSTANCE.match(statement)
        if not match:
            return
        master, instance, body = match.groups()
        instance = clean(instance)
        self.cells[instance] = master
        connections = {}
        for pin, expression in PIN.findall(body):
            expression = expression.strip()
            if expression.startswith('{'):
                nets = [clean(net) for net in expression[1:-1].split(',')]
            elif expression:
                nets = [clean(expression)]
            else:
                nets = []
            connections[pin] = nets
            width = len(nets)
            for index, net in enumerate(nets):
                bit = width - 1 - index if width > 1 else None
                self.sinks.setdefault(net, []).append((instance, pin, bit))
        self.pins[instance] = connections

    def net(self, instance, pin, bit=None):
        nets = self.pins.get(instance, {}).get(pin, [])
        if not nets:
            return None
        if bit is None:
            return nets[-1]
        return nets[len(nets) - 1 - bit]
